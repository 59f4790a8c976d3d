// Ray pool

module rtu_ray_pool
  import rtu_pkg::*;
  import rtu_refill_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       cfg_ready,
  input  logic [9:0]                 watermark_high,
  input  logic                       ray_in_valid,
  output logic                       ray_in_ready,
  input  logic [255:0]               ray_in_data,
  input  logic [1:0]                 free_valid,
  input  logic [17:0]                free_id,
  output logic [9:0]                 occupancy,
  input  logic [2:0]                 staged_count,
  input  logic [3:0]                 take,
  output logic [SEND_POSITIONS-1:0]  arrive,
  output logic [511:0]               bank_data,
  output logic                       accept,
  output logic                       waiting
);

  // fill register
  logic         ready;
  logic         ready_next;
  logic         fill_full;
  logic         fill_full_next;
  logic [8:0]   fill_entry;
  logic [255:0] fill_data;
  logic [8:0]   fill_pointer;
  logic [8:0]   fill_pointer_next;
  logic         fill_write;

  // staging reads, planned a cycle ahead
  logic [1:0]                plan_read;
  logic [1:0]                plan_read_next;
  logic [7:0]                plan_address [0:1];
  logic [7:0]                plan_address_next [0:1];
  logic [SEND_POSITIONS-1:0] plan_slots;
  logic [SEND_POSITIONS-1:0] plan_slots_next;
  logic [SEND_POSITIONS-1:0] arrive_next;
  logic [1:0]                plan_count;
  logic [1:0]                plan_count_next;
  logic [8:0]                stage_pointer;
  logic [8:0]                stage_pointer_next;
  logic [9:0]                pending;
  logic [9:0]                pending_next;
  logic [9:0]                available;
  logic [2:0]                arrive_count;
  logic signed [4:0]         spare;
  logic [4:0]                take_code;
  logic [2:1]                room_at_least;

  // entry state
  logic [POOL_ENTRIES-1:0] occupied;
  logic [POOL_ENTRIES-1:0] occupied_next;
  logic [9:0]              occupancy_next;
  logic [9:0]              occupancy_kept;
  logic [8:0]              free_entry [0:1];
  logic                    next_entry_free;
  logic                    after_entry_free;
  logic                    ready_if_idle;
  logic                    ready_if_accept;

  // banks
  logic [1:0]   bank_write;
  logic [1:0]   bank_enable;
  logic [7:0]   bank_address [0:1];

  // Accept a ray only when out of reset
  assign ray_in_ready = ready & rst_n;
  assign accept = ray_in_valid & ready;

  // Write the held ray unless a staging read takes its bank
  assign fill_write = fill_full & ~plan_read[fill_entry[0]];

  always_comb begin
    // Track the fill register
    fill_full_next = accept | (fill_full & ~fill_write);
    fill_pointer_next = fill_pointer + 9'(accept);
    if (!rst_n) begin
      fill_full_next = 1'b0;
      fill_pointer_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    fill_full <= fill_full_next;
    fill_pointer <= fill_pointer_next;
  end

  // Capture the ray before it goes to a bank
  always_ff @(posedge clk) begin
    if (accept) begin
      fill_data <= ray_in_data;
      fill_entry <= fill_pointer;
    end
  end

  always_comb begin
    // Find the window's room after this cycle's grants, which come late.
    // The room is the spare slots now plus the grants, compared per count.
    arrive_count = '0;
    for (int slot = 0; slot < SEND_POSITIONS; slot++) begin
      arrive_count = arrive_count + 3'(arrive[slot]);
    end
    spare = 5'sd4 - signed'(5'(staged_count)) - signed'(5'(arrive_count)) - signed'(5'(plan_count));
    take_code = {take, 1'b1};
    room_at_least = '0;
    for (int need = 1; need <= 2; need++) begin
      for (int grants = 0; grants <= 4; grants++) begin
        if (take_code[grants] && spare >= 5'(need - grants)) begin
          room_at_least[need] = 1'b1;
        end
      end
    end

    // Plan up to two reads of written entries that fit the room
    available = pending + 10'(fill_write);
    plan_count_next = '0;
    if (available >= 10'd1 && room_at_least[1]) begin
      plan_count_next = 2'd1;
    end
    if (available >= 10'd2 && room_at_least[2]) begin
      plan_count_next = 2'd2;
    end
    if (!rst_n) begin
      plan_count_next = '0;
    end

    // Read the next entry, and the one after it from the other bank
    plan_read_next[0] = (plan_count_next == 2'd2) | ((plan_count_next == 2'd1) & ~stage_pointer[0]);
    plan_read_next[1] = (plan_count_next == 2'd2) | ((plan_count_next == 2'd1) & stage_pointer[0]);
    plan_address_next[0] = stage_pointer[8:1] + 8'(stage_pointer[0]);
    plan_address_next[1] = stage_pointer[8:1];
    plan_slots_next = '0;
    if (plan_count_next != 2'd0) begin
      plan_slots_next[stage_pointer[1:0]] = 1'b1;
    end
    if (plan_count_next == 2'd2) begin
      plan_slots_next[stage_pointer[1:0] + 2'd1] = 1'b1;
    end

    // Advance the staging pointer
    case (plan_count_next)
      2'd1: begin
        stage_pointer_next = stage_pointer + 9'd1;
        pending_next = available - 10'd1;
      end
      2'd2: begin
        stage_pointer_next = stage_pointer + 9'd2;
        pending_next = available - 10'd2;
      end
      default: begin
        stage_pointer_next = stage_pointer;
        pending_next = available;
      end
    endcase
    arrive_next = plan_slots;
    if (!rst_n) begin
      stage_pointer_next = '0;
      pending_next = '0;
      arrive_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    plan_count <= plan_count_next;
    plan_read <= plan_read_next;
    plan_slots <= plan_slots_next;
    stage_pointer <= stage_pointer_next;
    pending <= pending_next;
    arrive <= arrive_next;
    plan_address[0] <= plan_address_next[0];
    plan_address[1] <= plan_address_next[1];
  end

  always_comb begin
    // Drive the banks, staging reads first
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank] = fill_write & (fill_entry[0] == 1'(bank));
      bank_enable[bank] = plan_read[bank] | bank_write[bank];
      bank_address[bank] = plan_read[bank] ? plan_address[bank] : fill_entry[8:1];
    end
  end

  rtu_sram_pool u_bank0 (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_address[0]),
    .wdata (fill_data),
    .rdata (bank_data[255:0])
  );

  rtu_sram_pool u_bank1 (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_address[1]),
    .wdata (fill_data),
    .rdata (bank_data[511:256])
  );

  always_comb begin
    // Mark the held ray's entry and clear freed ones
    free_entry[0] = free_id[8:0];
    free_entry[1] = free_id[17:9];
    occupied_next = occupied;
    for (int index = 0; index < 2; index++) begin
      if (free_valid[index]) begin
        occupied_next[free_entry[index]] = 1'b0;
      end
    end
    if (fill_full) begin
      occupied_next[fill_entry] = 1'b1;
    end

    // Count occupied entries
    occupancy_kept = occupancy - 10'(free_valid[0]) - 10'(free_valid[1]);
    occupancy_next = occupancy_kept + 10'(accept);

    if (!rst_n) begin
      occupied_next = '0;
      occupancy_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    occupied <= occupied_next;
    occupancy <= occupancy_next;
  end

  always_comb begin
    // Look up the entry that the next ray would take, with or without an accept now
    next_entry_free = ~occupied[fill_pointer]
                    | (free_valid[0] & (free_entry[0] == fill_pointer))
                    | (free_valid[1] & (free_entry[1] == fill_pointer));
    after_entry_free = ~occupied[fill_pointer + 9'd1]
                     | (free_valid[0] & (free_entry[0] == fill_pointer + 9'd1))
                     | (free_valid[1] & (free_entry[1] == fill_pointer + 9'd1));

    // Drop ready for a cycle in which the held ray cannot be written.
    // The read plan registered now decides that, so ready stays a flop.
    ready_if_idle = next_entry_free
                  & (occupancy_kept < watermark_high)
                  & ~(fill_full & ~fill_write & plan_read_next[fill_entry[0]]);
    ready_if_accept = after_entry_free
                    & (occupancy_kept + 10'd1 < watermark_high)
                    & ~plan_read_next[fill_pointer[0]];

    ready_next = rst_n & cfg_ready & (accept ? ready_if_accept : ready_if_idle);
  end

  always_ff @(posedge clk) begin
    ready <= ready_next;
  end

`ifndef SYNTHESIS
  // Judge nothing before the first reset, because a random start can show the reset released.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // Check the fill and free rules
  pool_fill_kept : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) accept |-> (!fill_full || fill_write));
  pool_fill_entry_free : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) accept |-> !occupied[fill_pointer]);
  pool_free_occupied0 : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) free_valid[0] |-> occupied[free_entry[0]]);
  pool_free_occupied1 : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) free_valid[1] |-> occupied[free_entry[1]]);
  pool_free_distinct : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (&free_valid) |-> (free_entry[0] != free_entry[1]));

  // A bank that the window reads is never written in the same cycle
  pool_bank_read_write0 : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(plan_read[0] && bank_write[0]));
  pool_bank_read_write1 : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(plan_read[1] && bank_write[1]));

  pool_window_room : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
    4'(staged_count) + 4'(arrive_count) + 4'(plan_count) <= 4'(SEND_POSITIONS) + 4'(thermometer_count(take)));
`endif

  // rays held, written or being read, for the performance counters
  assign waiting = fill_full | (pending != '0) | (plan_count != '0);

endmodule
