// Core and ring reset sequencing of the top
//
// Both resets are synchronized and then pass two plain flip-flops, so they
// assert and release on a clock edge. The chain reset to slice 0 is held for
// STRETCH_CYCLES after the core reset ends, and the top logic stays in reset
// (core_hold) until the reset bit returned by slice 7 has cleared as well.
module wdu_reset_control (
  input  logic core_clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic test_mode,
  input  logic slice_rst_return,
  output logic chain_rst,
  output logic core_hold,
  output logic port_enable,
  output logic ring_rst
);

  localparam int STRETCH_CYCLES = 32;

  logic       core_sync_n;
  logic       core_rst_stage;
  logic       core_rst;
  logic [5:0] stretch;
  logic       return_rst;
  logic       hold_next;
  logic       ring_sync_n;
  logic       ring_rst_stage;

  // Core domain
  wdu_reset_sync u_core_sync (
    .clk(core_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_sync_n)
  );

  always_ff @(posedge core_clk) begin
    core_rst_stage <= ~core_sync_n;
    core_rst <= core_rst_stage;
  end

  // Chain reset stretch
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      stretch <= 6'(STRETCH_CYCLES - 1);
    end else if (stretch != 6'd0) begin
      stretch <= stretch - 6'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    chain_rst <= core_rst | (stretch != 6'd0);
    return_rst <= slice_rst_return;
  end

  // Top logic reset until every slice is out
  // Only the second plain stage may feed logic: the first one samples the
  // synchronizer's asynchronous assertion and can go metastable. port_enable
  // closes the ports in the same edge that core_hold rises, one cycle before
  // the ready flops of the ingress buffers and the result FIFO's valid are
  // cleared.
  assign hold_next = core_rst | chain_rst | return_rst;

  always_ff @(posedge core_clk) begin
    core_hold <= hold_next;
    port_enable <= ~hold_next;
  end

  // Ring domain
  wdu_reset_sync u_ring_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(ring_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_rst_stage <= ~ring_sync_n;
    ring_rst <= ring_rst_stage;
  end

endmodule
