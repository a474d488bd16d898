// Hop registers of the slice chain. Every chain input is registered, and one
// cycle of logic later every chain output comes from a register, so a beat
// reaches the next slice two cycles after this one. Beats for this slice are
// decoded from the input register, and the row sum of this slice is added to
// the incoming partial sum on its way into the output register.
module wdu_chain_port
  import wdu_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,

  input  logic                      chain_in_rst,
  input  logic                      chain_in_valid,
  input  logic [1:0]                chain_in_kind,
  input  logic [2:0]                chain_in_count,
  input  logic                      chain_in_bank,
  input  logic [7:0]                chain_in_addr,
  input  logic [BEAT_DATA_BITS-1:0] chain_in_data,
  input  logic                      chain_in_psum_valid,
  input  logic                      chain_in_psum_error,
  input  logic [PSUM_BITS-1:0]      chain_in_psum,

  output logic                      chain_out_rst,
  output logic                      chain_out_valid,
  output logic [1:0]                chain_out_kind,
  output logic [2:0]                chain_out_count,
  output logic                      chain_out_bank,
  output logic [7:0]                chain_out_addr,
  output logic [BEAT_DATA_BITS-1:0] chain_out_data,
  output logic                      chain_out_psum_valid,
  output logic                      chain_out_psum_error,
  output logic [PSUM_BITS-1:0]      chain_out_psum,

  output logic                      rst,
  output logic                      start,
  output logic                      payload_write,
  output logic                      header_write,
  output logic                      activation_write,
  output logic                      beat_bank,
  output logic [7:0]                beat_addr,
  output logic [BEAT_DATA_BITS-1:0] beat_data,

  input  logic                      row_valid,
  input  logic                      row_error,
  input  logic [PSUM_BITS-1:0]      row_sum
);

  logic                      in_valid;
  logic [1:0]                in_kind;
  logic [2:0]                in_count;
  logic                      in_psum_valid;
  logic                      in_psum_error;
  logic [PSUM_BITS-1:0]      in_psum;

  logic                      addressed;
  logic                      for_this_slice;
  logic                      forward;
  logic                      out_clk;
  logic [PSUM_BITS-1:0]      incoming_sum;

  // Input register
  always_ff @(posedge clk) begin
    rst <= chain_in_rst;
    in_valid <= chain_in_valid;
    in_kind <= chain_in_kind;
    in_count <= chain_in_count;
    beat_bank <= chain_in_bank;
    beat_addr <= chain_in_addr;
    beat_data <= chain_in_data;
    in_psum_valid <= chain_in_psum_valid;
    in_psum_error <= chain_in_psum_error;
    in_psum <= chain_in_psum;
  end

  // Beat decode
  assign addressed = (in_kind == BEAT_PAYLOAD) || (in_kind == BEAT_ACTIVATION);
  assign for_this_slice = addressed && (in_count == 3'd0);
  assign forward = in_valid && !rst && !for_this_slice;

  assign payload_write = in_valid && !rst && for_this_slice && (in_kind == BEAT_PAYLOAD);
  assign activation_write = in_valid && for_this_slice && (in_kind == BEAT_ACTIVATION);
  assign header_write = in_valid && !rst && (in_kind == BEAT_HEADER);

  // The decoder and the copy timer hold reset over start, so start needs no
  // reset term of its own.
  assign start = in_valid && (in_kind == BEAT_COMMAND);

  // Output register
  always_ff @(posedge clk) begin
    chain_out_rst <= rst;
    chain_out_valid <= forward;
  end

  wdu_clock_gate out_gate (
    .clk(clk),
    .enable(forward),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    chain_out_kind <= in_kind;
    chain_out_bank <= beat_bank;
    chain_out_addr <= beat_addr;
    if (addressed) begin
      chain_out_count <= in_count - 3'd1;
    end else begin
      chain_out_count <= in_count;
    end
    if (in_kind == BEAT_HEADER) begin
      chain_out_data <= {beat_data[63:0], beat_data[BEAT_DATA_BITS-1:64]};
    end else begin
      chain_out_data <= beat_data;
    end
  end

  // Chain adder
  assign incoming_sum = in_psum_valid ? in_psum : '0;

  // An incoming sum that meets no row of this slice is dropped. Outside reset
  // the pass timing of the top never produces one.
  always_ff @(posedge clk) begin
    chain_out_psum_valid <= row_valid && !rst;
    if (row_valid && !rst) begin
      chain_out_psum <= row_sum + incoming_sum;
      chain_out_psum_error <= row_error || (in_psum_valid && in_psum_error);
    end
  end

endmodule
