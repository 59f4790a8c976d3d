// APB requester

`timescale 1ns/1ps

module apb_driver (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr,
  output int          error_count
);

  // an access phase may wait only this soon after presetn rises
  localparam int WAKE_CYCLES = 8;
  localparam int WAIT_LIMIT = 1000;

  typedef struct {
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } request_t;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_SETUP,
    PHASE_ACCESS
  } phase_t;

  request_t requests [$];
  request_t current;
  phase_t phase = PHASE_IDLE;
  int awake_cycles = 0;
  int access_awake = 0;
  int waits = 0;
  int completed = 0;
  logic [31:0] result_data = '0;
  logic result_error = 1'b0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    error_count = 0;
    current = '{write: 1'b0, address: '0, data: '0};
  end

  task automatic report(input string message);
    $display("ERROR %0.3f ns APB: %s", $realtime, message);
    error_count <= error_count + 1;
  endtask

  // queue one transfer for the next rising pclk edge
  task automatic access(
    input  logic        write,
    input  logic [11:0] address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data,
    output logic        error
  );
    int ticket;
    ticket = completed + requests.size() + int'(phase != PHASE_IDLE);
    requests.push_back('{write: write, address: address, data: write_data});
    wait (completed > ticket);
    read_data = result_data;
    error = result_error;
  endtask

  // drive the transfers from the pclk edge, as the block sees them
  always @(posedge pclk) begin
    logic start;

    awake_cycles <= presetn === 1'b1 ? awake_cycles + 1 : 0;
    start = 1'b0;

    case (phase)
      PHASE_IDLE: begin
        start = requests.size() > 0;
      end

      PHASE_SETUP: begin
        penable <= 1'b1;
        access_awake = awake_cycles;
        waits = 0;
        phase = PHASE_ACCESS;
      end

      PHASE_ACCESS: begin
        if (pready === 1'b1) begin
          if (waits > 0 && access_awake > WAKE_CYCLES)
            report($sformatf("%0d wait states at %03h out of reset", waits, current.address));
          if ($isunknown(pslverr) || (!current.write && $isunknown(prdata)))
            report($sformatf("unknown pslverr %b or prdata %08h at %03h", pslverr, prdata, current.address));
          result_data = prdata;
          result_error = pslverr;
          completed++;
          start = requests.size() > 0;
          if (!start)
            phase = PHASE_IDLE;
        end else begin
          if (presetn === 1'b1 && $isunknown(pready))
            report($sformatf("pready unknown in the access phase at %03h", current.address));
          waits++;
          if (waits == WAIT_LIMIT)
            report($sformatf("no pready within %0d cycles at %03h", WAIT_LIMIT, current.address));
        end
      end

      default: phase = PHASE_IDLE;
    endcase

    // start the next transfer, or rest the bus
    if (start) begin
      current = requests.pop_front();
      psel <= 1'b1;
      penable <= 1'b0;
      pwrite <= current.write;
      paddr <= current.address;
      pwdata <= current.data;
      phase = PHASE_SETUP;
    end else if (phase == PHASE_IDLE) begin
      psel <= 1'b0;
      penable <= 1'b0;
      pwrite <= 1'b0;
      paddr <= '0;
      pwdata <= '0;
    end
  end

endmodule
