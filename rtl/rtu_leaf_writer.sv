// Leaf buffer writer

module rtu_leaf_writer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   record_valid,
  input  logic [129:0] record,
  input  logic [1:0]   route_count,
  output logic [1:0]   take_limit,

  output logic         leaf_out_valid,
  input  logic         leaf_out_ready,
  output logic [63:0]  leaf_out_data,

  output logic [1:0]   free_valid,
  output logic [17:0]  free_id,
  output logic         empty
);

  localparam int RECORD_BITS = 65;
  localparam int QUEUE_DEPTH = 3;

  // Write queue, three entries for each bank
  logic [RECORD_BITS-1:0] queue_q [0:1][0:QUEUE_DEPTH-1];
  logic [1:0]  queue_head_q [0:1];
  logic [1:0]  queue_tail_q [0:1];
  logic [2:0]  queue_count_q;
  logic [6:1]  queue_at_least_q;
  logic        enqueue_bank_q;

  // FIFO pointers over the two banks
  logic [8:0]  write_pointer_q;
  logic [8:0]  read_pointer_q;
  logic [9:0]  fifo_count_q;
  logic        fifo_empty_q;
  logic        fifo_full_q;
  logic        fifo_nearly_full_q;

  // Read in flight
  logic        read_pending_q;
  logic        read_bank_q;
  logic        read_room_q;
  logic        banks_differ_q;

  // Output buffer: head register and two entries behind it
  logic        head_valid_q;
  logic [63:0] head_q;
  logic [63:0] ring_q [0:1];
  logic        ring_head_q;
  logic [1:0]  ring_count_q;

  // Frees of pool entries
  logic [1:0]  free_valid_q;
  logic [17:0] free_id_q;

  logic        read_now;
  logic        first_bank;
  logic [1:0]  write_count;
  logic [2:0]  queue_count_next;
  logic [9:0]  fifo_count_next;
  logic        fifo_empty_next;
  logic        fifo_full_next;
  logic        fifo_nearly_full_next;
  logic [8:0]  write_pointer_next;
  logic        room_for_two;
  logic        room_for_one;
  logic        enqueue_into [0:1];
  logic [RECORD_BITS-1:0] bank_record [0:1];
  logic [RECORD_BITS-1:0] first_record;
  logic [RECORD_BITS-1:0] second_record;

  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [1:0]  bank_ce;
  logic [7:0]  bank_addr [0:1];
  logic [63:0] bank_rdata [0:1];

  logic [63:0] read_data;
  logic        pop;
  logic        load_head;
  logic        ring_tail;
  logic        ring_empty;
  logic [1:0]  ring_count_if_hold;
  logic [1:0]  ring_count_if_load;
  logic        head_valid_if_load;
  logic [63:0] head_next;
  logic [2:0]  buffer_load;
  logic        room_after_hold;
  logic        room_after_pop;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'(QUEUE_DEPTH - 1)) ? 2'd0 : slot + 2'd1;
  endfunction

  // Read ahead while the output buffer and the read in flight leave room
  assign read_now = !fifo_empty_q && read_room_q;

  // Write two records without a read, one beside a read on the other bank
  assign first_bank = write_pointer_q[0];

  always_comb begin
    if (!queue_at_least_q[1] || fifo_full_q) begin
      write_count = 2'd0;
    end else if (read_now) begin
      write_count = banks_differ_q ? 2'd1 : 2'd0;
    end else if (queue_at_least_q[2] && !fifo_nearly_full_q) begin
      write_count = 2'd2;
    end else begin
      write_count = 2'd1;
    end
  end

  // Allow takes that fit even if the queue writes nothing, which keeps the write decision off this path
  always_comb begin
    case (route_count)
      2'd0: begin
        room_for_two = !queue_at_least_q[5];
        room_for_one = !queue_at_least_q[6];
      end
      2'd1: begin
        room_for_two = !queue_at_least_q[4];
        room_for_one = !queue_at_least_q[5];
      end
      default: begin
        room_for_two = !queue_at_least_q[3];
        room_for_one = !queue_at_least_q[4];
      end
    endcase
  end

  assign take_limit = room_for_two ? 2'd2 : {1'b0, room_for_one};

  // Present the head record of each bank's queue
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      case (queue_head_q[bank])
        2'd0: bank_record[bank] = queue_q[bank][0];
        2'd1: bank_record[bank] = queue_q[bank][1];
        default: bank_record[bank] = queue_q[bank][2];
      endcase
    end
    first_record = bank_record[first_bank];
    second_record = bank_record[~first_bank];
  end

  // Address each bank for its read or its write
  assign write_pointer_next = write_pointer_q + 9'd1;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read[bank] = read_now && (read_pointer_q[0] == bank[0]);
      if (first_bank == bank[0]) begin
        bank_write[bank] = (write_count != 2'd0);
        bank_addr[bank] = bank_read[bank] ? read_pointer_q[8:1] : write_pointer_q[8:1];
      end else begin
        bank_write[bank] = (write_count == 2'd2);
        bank_addr[bank] = bank_read[bank] ? read_pointer_q[8:1] : write_pointer_next[8:1];
      end
      bank_ce[bank] = bank_read[bank] | bank_write[bank];
    end
  end

  rtu_sram_leaf u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_write[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_record[0][63:0]),
    .rdata (bank_rdata[0])
  );

  rtu_sram_leaf u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_write[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_record[1][63:0]),
    .rdata (bank_rdata[1])
  );

  // Update the queue and the FIFO pointers
  assign queue_count_next = queue_count_q + {1'b0, route_count} - {1'b0, write_count};

  // Form the count and its flags for each possible change, then pick, to keep adders off this path
  always_comb begin
    case ({write_count, read_now})
      {2'd0, 1'b1}: begin
        fifo_count_next = fifo_count_q - 10'd1;
        fifo_empty_next = (fifo_count_q == 10'd1);
        fifo_full_next = 1'b0;
        fifo_nearly_full_next = (fifo_count_q == 10'd512);
      end
      {2'd1, 1'b0}, {2'd2, 1'b1}: begin
        fifo_count_next = fifo_count_q + 10'd1;
        fifo_empty_next = 1'b0;
        fifo_full_next = (fifo_count_q == 10'd511);
        fifo_nearly_full_next = (fifo_count_q >= 10'd510);
      end
      {2'd2, 1'b0}: begin
        fifo_count_next = fifo_count_q + 10'd2;
        fifo_empty_next = 1'b0;
        fifo_full_next = (fifo_count_q == 10'd510);
        fifo_nearly_full_next = (fifo_count_q >= 10'd509);
      end
      default: begin
        fifo_count_next = fifo_count_q;
        fifo_empty_next = fifo_empty_q;
        fifo_full_next = fifo_full_q;
        fifo_nearly_full_next = fifo_nearly_full_q;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head_q <= '{default: '0};
      queue_tail_q <= '{default: '0};
      queue_count_q <= '0;
      queue_at_least_q <= '0;
      enqueue_bank_q <= 1'b0;
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      fifo_count_q <= '0;
      fifo_empty_q <= 1'b1;
      fifo_full_q <= 1'b0;
      fifo_nearly_full_q <= 1'b0;
      read_pending_q <= 1'b0;
      read_bank_q <= 1'b0;
      banks_differ_q <= 1'b0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        queue_head_q[bank] <= bank_write[bank] ? next_slot(queue_head_q[bank]) : queue_head_q[bank];
        queue_tail_q[bank] <= enqueue_into[bank] ? next_slot(queue_tail_q[bank]) : queue_tail_q[bank];
      end
      queue_count_q <= queue_count_next;
      for (int level = 1; level <= 6; level++) begin
        queue_at_least_q[level] <= queue_count_next >= 3'(level);
      end
      enqueue_bank_q <= enqueue_bank_q ^ route_count[0];
      write_pointer_q <= write_pointer_q + {7'd0, write_count};
      read_pointer_q <= read_pointer_q + {8'd0, read_now};
      fifo_count_q <= fifo_count_next;
      fifo_empty_q <= fifo_empty_next;
      fifo_full_q <= fifo_full_next;
      fifo_nearly_full_q <= fifo_nearly_full_next;
      read_pending_q <= read_now;
      read_bank_q <= read_pointer_q[0];
      banks_differ_q <= banks_differ_q ^ write_count[0] ^ read_now;
    end
  end

  // Enqueue position 0 into the next bank's queue and position 1 into the other
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (enqueue_bank_q == bank[0]) begin
        enqueue_into[bank] = (route_count != 2'd0);
      end else begin
        enqueue_into[bank] = (route_count == 2'd2);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int slot = 0; slot < QUEUE_DEPTH; slot++) begin
        if (queue_tail_q[bank] == 2'(slot) && enqueue_into[bank]) begin
          queue_q[bank][slot] <= (enqueue_bank_q == bank[0]) ? record[RECORD_BITS-1:0]
                                                             : record[2*RECORD_BITS-1:RECORD_BITS];
        end
      end
    end
  end

  // Report the pool entries of final records written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid_q <= '0;
    end else begin
      free_valid_q[0] <= (write_count != 2'd0) && first_record[64];
      free_valid_q[1] <= (write_count == 2'd2) && second_record[64];
    end
  end

  always_ff @(posedge clk) begin
    if (write_count != 2'd0) begin
      free_id_q <= {second_record[63:55], first_record[63:55]};
    end
  end

  assign free_valid = free_valid_q;
  assign free_id = free_id_q;

  // Drive the port from the head register and keep two entries behind it
  assign read_data = read_bank_q ? bank_rdata[1] : bank_rdata[0];
  assign pop = head_valid_q & leaf_out_ready;
  assign load_head = ~head_valid_q | leaf_out_ready;
  assign ring_tail = ring_head_q ^ ring_count_q[0];

  // Work out the next state for a held and for a loaded head, so that ready only selects
  assign ring_empty = (ring_count_q == 2'd0);
  assign ring_count_if_hold = ring_count_q + {1'b0, read_pending_q};
  assign ring_count_if_load = ring_empty ? 2'd0 : ring_count_q - 2'd1 + {1'b0, read_pending_q};
  assign head_valid_if_load = ~ring_empty | read_pending_q;

  assign buffer_load = {2'b00, head_valid_q} + {1'b0, ring_count_q} + {2'b00, read_pending_q} + {2'b00, read_now};
  assign room_after_hold = buffer_load < 3'd3;
  assign room_after_pop = buffer_load < 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      ring_head_q <= 1'b0;
      ring_count_q <= '0;
      read_room_q <= 1'b1;
    end else begin
      head_valid_q <= load_head ? head_valid_if_load : 1'b1;
      ring_head_q <= (load_head && !ring_empty) ? ~ring_head_q : ring_head_q;
      ring_count_q <= load_head ? ring_count_if_load : ring_count_if_hold;
      read_room_q <= pop ? room_after_pop : room_after_hold;
    end
  end

  assign head_next = ring_empty ? read_data : ring_q[ring_head_q];

  always_ff @(posedge clk) begin
    if (load_head) begin
      head_q <= head_next;
    end
  end

  // Write every read into the ring tail, which is free whenever a read lands
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (read_pending_q && ring_tail == entry[0]) begin
        ring_q[entry] <= read_data;
      end
    end
  end

  assign leaf_out_valid = head_valid_q;
  assign leaf_out_data = head_q;

  // Report an empty path for the idle flag
  assign empty = (queue_count_q == 3'd0) && fifo_empty_q && !read_pending_q
               && !head_valid_q && (route_count == 2'd0);

`ifndef SYNTHESIS
  // Judge nothing before the first reset, because a random start can show the reset released.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen <= 1'b1;
    end
  end

  // Check bank use and queue bounds
  bank0_single: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(bank_read[0] && bank_write[0]));
  bank1_single: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) !(bank_read[1] && bank_write[1]));
  queue_bounded: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) {1'b0, queue_count_q} + {2'b00, route_count} <= 4'd6);
  routes_arrive: assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
                                  record_valid == {route_count == 2'd2, route_count != 2'd0});
`endif

endmodule
