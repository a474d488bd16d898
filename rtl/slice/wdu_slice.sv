// Decode slice: one 64 x 128 part of the tile in two SRAM banks, its decoder,
// the activations for its columns and a dot-product unit whose row sums join
// the partial sums passing along the chain.
module wdu_slice
  import wdu_pkg::*;
(
  input  logic                      core_clk,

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

  input  logic                      scan_en,
  input  logic                      test_mode,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out
);

  logic                      rst;
  logic                      start;
  logic                      payload_write;
  logic                      header_write;
  logic                      activation_write;
  logic                      beat_bank;
  logic [7:0]                beat_addr;
  logic [BEAT_DATA_BITS-1:0] beat_data;

  logic                      header_read;
  logic                      header_bank;
  logic [7:0]                header_addr;
  logic [63:0]               header_data;
  logic                      payload_read;
  logic                      payload_bank;
  logic [7:0]                payload_addr;
  logic [255:0]              payload_data;

  logic                      weights_valid;
  logic [LANES*64-1:0]       weights;
  logic                      row_last;
  logic                      row_error;
  logic [8*COLUMNS-1:0]      active;

  logic                      row_valid;
  logic                      row_sum_error;
  logic [PSUM_BITS-1:0]      row_sum;

  // Chain registers
  wdu_chain_port chain (
    .clk(core_clk),
    .scan_en(scan_en),
    .chain_in_rst(chain_in_rst),
    .chain_in_valid(chain_in_valid),
    .chain_in_kind(chain_in_kind),
    .chain_in_count(chain_in_count),
    .chain_in_bank(chain_in_bank),
    .chain_in_addr(chain_in_addr),
    .chain_in_data(chain_in_data),
    .chain_in_psum_valid(chain_in_psum_valid),
    .chain_in_psum_error(chain_in_psum_error),
    .chain_in_psum(chain_in_psum),
    .chain_out_rst(chain_out_rst),
    .chain_out_valid(chain_out_valid),
    .chain_out_kind(chain_out_kind),
    .chain_out_count(chain_out_count),
    .chain_out_bank(chain_out_bank),
    .chain_out_addr(chain_out_addr),
    .chain_out_data(chain_out_data),
    .chain_out_psum_valid(chain_out_psum_valid),
    .chain_out_psum_error(chain_out_psum_error),
    .chain_out_psum(chain_out_psum),
    .rst(rst),
    .start(start),
    .payload_write(payload_write),
    .header_write(header_write),
    .activation_write(activation_write),
    .beat_bank(beat_bank),
    .beat_addr(beat_addr),
    .beat_data(beat_data),
    .row_valid(row_valid),
    .row_error(row_sum_error),
    .row_sum(row_sum)
  );

  // Tile banks
  wdu_bank_store banks (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .payload_write(payload_write),
    .header_write(header_write),
    .write_bank(beat_bank),
    .write_addr(beat_addr),
    .write_data(beat_data),
    .header_read(header_read),
    .header_bank(header_bank),
    .header_addr(header_addr),
    .header_data(header_data),
    .payload_read(payload_read),
    .payload_bank(payload_bank),
    .payload_addr(payload_addr),
    .payload_data(payload_data)
  );

  // Weight decoder
  wdu_decoder decoder (
    .clk(core_clk),
    .rst(rst),
    .start(start),
    .start_bank(beat_bank),
    .header_read(header_read),
    .header_bank(header_bank),
    .header_addr(header_addr),
    .header_data(header_data),
    .payload_read(payload_read),
    .payload_bank(payload_bank),
    .payload_addr(payload_addr),
    .payload_data(payload_data),
    .weights_valid(weights_valid),
    .weights(weights),
    .row_last(row_last),
    .row_error(row_error)
  );

  // Activations
  wdu_activation_store activations (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .start(start),
    .activation_write(activation_write),
    .half(beat_addr[0]),
    .beat_data(beat_data),
    .active(active)
  );

  // Multiply and accumulate
  wdu_dot_product dot_product (
    .clk(core_clk),
    .rst(rst),
    .scan_en(scan_en),
    .weights_valid(weights_valid),
    .weights(weights),
    .row_last(row_last),
    .row_error(row_error),
    .active(active),
    .row_valid(row_valid),
    .row_sum_error(row_sum_error),
    .row_sum(row_sum)
  );

  // Scan chains are stitched at insertion
  assign scan_out = 4'b0000;

endmodule
