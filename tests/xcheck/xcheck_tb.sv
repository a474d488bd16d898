// Four-state check: no control output of the top is unknown once reset has acted
`timescale 1ns/1ps

module xcheck_tb;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic checking = 1'b0;
  integer unknown = 0;
  integer samples = 0;

  wire         wgt_in_ready;
  wire         act_in_ready;
  wire         res_out_valid;
  wire [127:0] res_out_data;
  wire         ring_in_ready;
  wire         ring_out_valid;
  wire [47:0]  ring_out_data;
  wire [4:0]   scan_out;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #5.0 ring_clk = ~ring_clk;
  end

  kericho_wdu dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .wgt_in_valid(1'b0),
    .wgt_in_ready(wgt_in_ready),
    .wgt_in_data(512'd0),
    .wgt_in_kind(2'd0),
    .wgt_in_slice(3'd0),
    .wgt_in_addr(8'd0),
    .wgt_in_bank(1'b0),
    .act_in_valid(1'b0),
    .act_in_ready(act_in_ready),
    .act_in_data(256'd0),
    .act_in_last(1'b0),
    .res_out_valid(res_out_valid),
    .res_out_ready(1'b1),
    .res_out_data(res_out_data),
    .ring_in_valid(1'b0),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(48'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(1'b1),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out)
  );

  // Sampled on both clocks, from the end of the minimum reset on
  task sample;
    begin
      samples = samples + 1;
      if ((^{wgt_in_ready, act_in_ready, res_out_valid, ring_in_ready, ring_out_valid}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("unknown at %0.3f ns: wgt_in_ready %b act_in_ready %b res_out_valid %b ring_in_ready %b ring_out_valid %b",
                   $realtime, wgt_in_ready, act_in_ready, res_out_valid, ring_in_ready, ring_out_valid);
      end
    end
  endtask

  always @(negedge core_clk)
    if (checking)
      sample;

  always @(negedge ring_clk)
    if (checking)
      sample;

  initial begin
    // Both resets low for 5 ring cycles, then released
    #50.0;
    checking = 1'b1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #2000.0;
    if (unknown == 0 && samples > 0)
      $display("XCHECK PASS: %0d samples", samples);
    else
      $display("XCHECK FAIL: %0d unknown of %0d samples", unknown, samples);
    $finish;
  end

endmodule
