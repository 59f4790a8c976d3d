// Texture pass-through driver and checker

`timescale 1ns/1ps

module texture_checker (
  input  logic         clk,

  // skip checks while a clk reset is near
  input  logic         quiet,
  input  int           percent,

  output logic         tex_in_valid,
  output logic [7:0]   tex_in_tag,
  output logic [255:0] tex_in_data,
  input  logic         tex_out_valid,
  input  logic [7:0]   tex_out_tag,
  input  logic [255:0] tex_out_data,

  output int           transfer_count,
  output int           error_count
);

  // transfers sent one and two cycles ago
  logic         sent_valid [2];
  logic [7:0]   sent_tag [2];
  logic [255:0] sent_data [2];
  logic [2:0]   quiet_history = 3'b111;

  initial begin
    tex_in_valid = 1'b0;
    tex_in_tag = '0;
    tex_in_data = '0;
    transfer_count = 0;
    error_count = 0;
    for (int stage = 0; stage < 2; stage++) begin
      sent_valid[stage] = 1'b0;
      sent_tag[stage] = '0;
      sent_data[stage] = '0;
    end
  end

  task automatic report(input string message);
    $display("ERROR %0.3f ns texture: %s", $realtime, message);
    error_count <= error_count + 1;
  endtask

  function automatic logic [255:0] pattern();
    logic [255:0] data;
    case ($urandom_range(7))
      0: data = '1;
      1: data = '0;
      2: data = 256'b1 << $urandom_range(255);
      3: data = ~(256'b1 << $urandom_range(255));
      default: begin
        for (int word = 0; word < 8; word++)
          data[32 * word +: 32] = $urandom();
      end
    endcase
    return data;
  endfunction

  always @(posedge clk) begin
    logic checking;

    // compare the output with the transfer sent two cycles earlier
    checking = quiet_history == 3'b000 && !quiet;
    if (checking) begin
      if (tex_out_valid !== sent_valid[1]) begin
        report($sformatf("tex_out_valid %b, expected %b", tex_out_valid, sent_valid[1]));
      end else if (sent_valid[1]) begin
        if (tex_out_tag !== sent_tag[1] || tex_out_data !== sent_data[1])
          report($sformatf("tag %02h data %064h, expected tag %02h data %064h", tex_out_tag, tex_out_data, sent_tag[1], sent_data[1]));
        else
          transfer_count <= transfer_count + 1;
      end
    end
    quiet_history <= {quiet_history[1:0], quiet};

    sent_valid[1] <= sent_valid[0];
    sent_tag[1] <= sent_tag[0];
    sent_data[1] <= sent_data[0];
    sent_valid[0] <= tex_in_valid;
    sent_tag[0] <= tex_in_tag;
    sent_data[0] <= tex_in_data;

    // send a transfer at random, with new tag and data every cycle
    tex_in_valid <= $urandom_range(99) < percent;
    tex_in_tag <= 8'($urandom());
    tex_in_data <= pattern();
  end

endmodule
