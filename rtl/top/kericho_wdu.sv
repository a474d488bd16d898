// Kericho-WDU front end: top logic and the chain of eight decode slices
module kericho_wdu
  import wdu_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // Weight port
  input  logic         wgt_in_valid,
  output logic         wgt_in_ready,
  input  logic [511:0] wgt_in_data,
  input  logic [1:0]   wgt_in_kind,
  input  logic [2:0]   wgt_in_slice,
  input  logic [7:0]   wgt_in_addr,
  input  logic         wgt_in_bank,

  // Activation port
  input  logic         act_in_valid,
  output logic         act_in_ready,
  input  logic [255:0] act_in_data,
  input  logic         act_in_last,

  // Result port
  output logic         res_out_valid,
  input  logic         res_out_ready,
  output logic [127:0] res_out_data,

  // Register ring
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [47:0]  ring_out_data,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  // Hop k feeds slice k, hop 8 returns from slice 7
  logic         hop_rst [9];
  logic         hop_valid [9];
  logic [1:0]   hop_kind [9];
  logic [2:0]   hop_count [9];
  logic         hop_bank [9];
  logic [7:0]   hop_addr [9];
  logic [511:0] hop_data [9];
  logic         hop_psum_valid [9];
  logic         hop_psum_error [9];
  logic [31:0]  hop_psum [9];
  logic [3:0]   hop_scan [9];

  logic         core_hold;
  logic         port_enable;
  logic         ring_rst;

  logic         commit_valid;
  logic         commit_bank;
  logic [3:0]   commit_batch;
  logic         scale_write;
  logic         scale_bank;
  logic         scale_half;
  logic [1:0]   scale_busy;

  logic         wgt_request;
  logic         wgt_beat;
  logic         wgt_grant;
  logic [1:0]   wgt_kind;
  logic [2:0]   wgt_slice;
  logic [7:0]   wgt_addr;
  logic         wgt_bank;
  logic [511:0] wgt_data;

  logic         act_request;
  logic         act_grant;
  logic [511:0] act_data;
  logic [2:0]   act_slice;
  logic         act_half;
  logic         vector_ready;
  logic         act_framing_error;

  logic         credit_ok;
  logic         pass_start;
  logic         pass_bank;
  logic         pass_last;
  logic [3:0]   bank_state;

  logic         row_valid;
  logic         row_error;
  logic [31:0]  row_sum;

  logic         result_valid;
  logic         beat_sent;
  logic [3:0]   beat_error_rows;
  logic         format_error;

  // Resets
  wdu_reset_control u_reset_control (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .test_mode(test_mode),
    .slice_rst_return(hop_rst[8]),
    .chain_rst(hop_rst[0]),
    .core_hold(core_hold),
    .port_enable(port_enable),
    .ring_rst(ring_rst)
  );

  // Weight port
  wdu_weight_ingress u_weight_ingress (
    .clk(core_clk),
    .rst(core_hold),
    .port_enable(port_enable),
    .scan_en(scan_en),
    .wgt_in_valid(wgt_in_valid),
    .wgt_in_ready(wgt_in_ready),
    .wgt_in_data(wgt_in_data),
    .wgt_in_kind(wgt_in_kind),
    .wgt_in_slice(wgt_in_slice),
    .wgt_in_addr(wgt_in_addr),
    .wgt_in_bank(wgt_in_bank),
    .bank_state(bank_state),
    .scale_busy(scale_busy),
    .chain_valid(hop_valid[0]),
    .chain_kind(hop_kind[0]),
    .chain_count(hop_count[0]),
    .chain_request(wgt_request),
    .chain_beat(wgt_beat),
    .chain_grant(wgt_grant),
    .head_kind(wgt_kind),
    .head_slice(wgt_slice),
    .head_addr(wgt_addr),
    .head_bank(wgt_bank),
    .head_data(wgt_data),
    .commit_valid(commit_valid),
    .commit_bank(commit_bank),
    .commit_batch(commit_batch),
    .scale_write(scale_write),
    .scale_bank(scale_bank),
    .scale_half(scale_half)
  );

  // Activation port
  wdu_activation_ingress u_activation_ingress (
    .clk(core_clk),
    .rst(core_hold),
    .port_enable(port_enable),
    .scan_en(scan_en),
    .act_in_valid(act_in_valid),
    .act_in_ready(act_in_ready),
    .act_in_data(act_in_data),
    .act_in_last(act_in_last),
    .pass_start(pass_start),
    .chain_request(act_request),
    .chain_grant(act_grant),
    .pair_data(act_data),
    .pair_slice(act_slice),
    .pair_half(act_half),
    .vector_ready(vector_ready),
    .framing_error(act_framing_error)
  );

  // Passes and the chain output register
  wdu_sequencer u_sequencer (
    .clk(core_clk),
    .rst(core_hold),
    .commit_valid(commit_valid),
    .commit_bank(commit_bank),
    .commit_batch(commit_batch),
    .credit_ok(credit_ok),
    .vector_ready(vector_ready),
    .act_request(act_request),
    .act_grant(act_grant),
    .act_data(act_data),
    .act_slice(act_slice),
    .act_half(act_half),
    .wgt_request(wgt_request),
    .wgt_beat(wgt_beat),
    .wgt_grant(wgt_grant),
    .wgt_kind(wgt_kind),
    .wgt_slice(wgt_slice),
    .wgt_addr(wgt_addr),
    .wgt_bank(wgt_bank),
    .wgt_data(wgt_data),
    .chain_valid(hop_valid[0]),
    .chain_kind(hop_kind[0]),
    .chain_count(hop_count[0]),
    .chain_bank(hop_bank[0]),
    .chain_addr(hop_addr[0]),
    .chain_data(hop_data[0]),
    .pass_start(pass_start),
    .pass_bank(pass_bank),
    .pass_last(pass_last),
    .bank_state(bank_state)
  );

  // Slice 0 starts every row sum
  assign hop_psum_valid[0] = 1'b0;
  assign hop_psum_error[0] = 1'b0;
  assign hop_psum[0] = 32'd0;

  assign hop_scan[0] = scan_in[3:0];

  // Slices 0 to 3, bottom row towards the east
  wdu_slice u_slice0 (
    .core_clk(core_clk),
    .chain_in_rst(hop_rst[0]),
    .chain_in_valid(hop_valid[0]),
    .chain_in_kind(hop_kind[0]),
    .chain_in_count(hop_count[0]),
    .chain_in_bank(hop_bank[0]),
    .chain_in_addr(hop_addr[0]),
    .chain_in_data(hop_data[0]),
    .chain_in_psum_valid(hop_psum_valid[0]),
    .chain_in_psum_error(hop_psum_error[0]),
    .chain_in_psum(hop_psum[0]),
    .chain_out_rst(hop_rst[1]),
    .chain_out_valid(hop_valid[1]),
    .chain_out_kind(hop_kind[1]),
    .chain_out_count(hop_count[1]),
    .chain_out_bank(hop_bank[1]),
    .chain_out_addr(hop_addr[1]),
    .chain_out_data(hop_data[1]),
    .chain_out_psum_valid(hop_psum_valid[1]),
    .chain_out_psum_error(hop_psum_error[1]),
    .chain_out_psum(hop_psum[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(hop_scan[0]),
    .scan_out(hop_scan[1])
  );

  wdu_slice u_slice1 (
    .core_clk(core_clk),
    .chain_in_rst(hop_rst[1]),
    .chain_in_valid(hop_valid[1]),
    .chain_in_kind(hop_kind[1]),
    .chain_in_count(hop_count[1]),
    .chain_in_bank(hop_bank[1]),
    .chain_in_addr(hop_addr[1]),
    .chain_in_data(hop_data[1]),
    .chain_in_psum_valid(hop_psum_valid[1]),
    .chain_in_psum_error(hop_psum_error[1]),
    .chain_in_psum(hop_psum[1]),
    .chain_out_rst(hop_rst[2]),
    .chain_out_valid(hop_valid[2]),
    .chain_out_kind(hop_kind[2]),
    .chain_out_count(hop_count[2]),
    .chain_out_bank(hop_bank[2]),
    .chain_out_addr(hop_addr[2]),
    .chain_out_data(hop_data[2]),
    .chain_out_psum_valid(hop_psum_valid[2]),
    .chain_out_psum_error(hop_psum_error[2]),
    .chain_out_psum(hop_psum[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(hop_scan[1]),
    .scan_out(hop_scan[2])
  );

  wdu_slice u_slice2 (
    .core_clk(core_clk),
    .chain_in_rst(hop_rst[2]),
    .chain_in_valid(hop_valid[2]),
    .chain_in_kind(hop_kind[2]),
    .chain_in_count(hop_count[2]),
    .chain_in_bank(hop_bank[2]),
    .chain_in_addr(hop_addr[2]),
    .chain_in_data(hop_data[2]),
    .chain_in_psum_valid(hop_psum_valid[2]),
    .chain_in_psum_error(hop_psum_error[2]),
    .chain_in_psum(hop_psum[2]),
    .chain_out_rst(hop_rst[3]),
    .chain_out_valid(hop_valid[3]),
    .chain_out_kind(hop_kind[3]),
    .chain_out_count(hop_count[3]),
    .chain_out_bank(hop_bank[3]),
    .chain_out_addr(hop_addr[3]),
    .chain_out_data(hop_data[3]),
    .chain_out_psum_valid(hop_psum_valid[3]),
    .chain_out_psum_error(hop_psum_error[3]),
    .chain_out_psum(hop_psum[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(hop_scan[2]),
    .scan_out(hop_scan[3])
  );

  wdu_slice u_slice3 (
    .core_clk(core_clk),
    .chain_in_rst(hop_rst[3]),
    .chain_in_valid(hop_valid[3]),
    .chain_in_kind(hop_kind[3]),
    .chain_in_count(hop_count[3]),
    .chain_in_bank(hop_bank[3]),
    .chain_in_addr(hop_addr[3]),
    .chain_in_data(hop_data[3]),
    .chain_in_psum_valid(hop_psum_valid[3]),
    .chain_in_psum_error(hop_psum_error[3]),
    .chain_in_psum(hop_psum[3]),
    .chain_out_rst(hop_rst[4]),
    .chain_out_valid(hop_valid[4]),
    .chain_out_kind(hop_kind[4]),
    .chain_out_count(hop_count[4]),
    .chain_out_bank(hop_bank[4]),
    .chain_out_addr(hop_addr[4]),
    .chain_out_data(hop_data[4]),
    .chain_out_psum_valid(hop_psum_valid[4]),
    .chain_out_psum_error(hop_psum_error[4]),
    .chain_out_psum(hop_psum[4]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(hop_scan[3]),
    .scan_out(hop_scan[4])
  );


  // Slices 4 to 7, top row back to the west
  wdu_slice u_slice4 (
    .core_clk(core_clk),
    .chain_in_rst(hop_rst[4]),
    .chain_in_valid(hop_valid[4]),
    .chain_in_kind(hop_kind[4]),
    .chain_in_count(hop_count[4]),
    .chain_in_bank(hop_bank[4]),
    .chain_in_addr(hop_addr[4]),
    .chain_in_data(hop_data[4]),
    .chain_in_psum_valid(hop_psum_valid[4]),
    .chain_in_psum_error(hop_psum_error[4]),
    .chain_in_psum(hop_psum[4]),
    .chain_out_rst(hop_rst[5]),
    .chain_out_valid(hop_valid[5]),
    .chain_out_kind(hop_kind[5]),
    .chain_out_count(hop_count[5]),
    .chain_out_bank(hop_bank[5]),
    .chain_out_addr(hop_addr[5]),
    .chain_out_data(hop_data[5]),
    .chain_out_psum_valid(hop_psum_valid[5]),
    .chain_out_psum_error(hop_psum_error[5]),
    .chain_out_psum(hop_psum[5]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(hop_scan[4]),
    .scan_out(hop_scan[5])
  );

  wdu_slice u_slice5 (
    .core_clk(core_clk),
    .chain_in_rst(hop_rst[5]),
    .chain_in_valid(hop_valid[5]),
    .chain_in_kind(hop_kind[5]),
    .chain_in_count(hop_count[5]),
    .chain_in_bank(hop_bank[5]),
    .chain_in_addr(hop_addr[5]),
    .chain_in_data(hop_data[5]),
    .chain_in_psum_valid(hop_psum_valid[5]),
    .chain_in_psum_error(hop_psum_error[5]),
    .chain_in_psum(hop_psum[5]),
    .chain_out_rst(hop_rst[6]),
    .chain_out_valid(hop_valid[6]),
    .chain_out_kind(hop_kind[6]),
    .chain_out_count(hop_count[6]),
    .chain_out_bank(hop_bank[6]),
    .chain_out_addr(hop_addr[6]),
    .chain_out_data(hop_data[6]),
    .chain_out_psum_valid(hop_psum_valid[6]),
    .chain_out_psum_error(hop_psum_error[6]),
    .chain_out_psum(hop_psum[6]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(hop_scan[5]),
    .scan_out(hop_scan[6])
  );

  wdu_slice u_slice6 (
    .core_clk(core_clk),
    .chain_in_rst(hop_rst[6]),
    .chain_in_valid(hop_valid[6]),
    .chain_in_kind(hop_kind[6]),
    .chain_in_count(hop_count[6]),
    .chain_in_bank(hop_bank[6]),
    .chain_in_addr(hop_addr[6]),
    .chain_in_data(hop_data[6]),
    .chain_in_psum_valid(hop_psum_valid[6]),
    .chain_in_psum_error(hop_psum_error[6]),
    .chain_in_psum(hop_psum[6]),
    .chain_out_rst(hop_rst[7]),
    .chain_out_valid(hop_valid[7]),
    .chain_out_kind(hop_kind[7]),
    .chain_out_count(hop_count[7]),
    .chain_out_bank(hop_bank[7]),
    .chain_out_addr(hop_addr[7]),
    .chain_out_data(hop_data[7]),
    .chain_out_psum_valid(hop_psum_valid[7]),
    .chain_out_psum_error(hop_psum_error[7]),
    .chain_out_psum(hop_psum[7]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(hop_scan[6]),
    .scan_out(hop_scan[7])
  );

  wdu_slice u_slice7 (
    .core_clk(core_clk),
    .chain_in_rst(hop_rst[7]),
    .chain_in_valid(hop_valid[7]),
    .chain_in_kind(hop_kind[7]),
    .chain_in_count(hop_count[7]),
    .chain_in_bank(hop_bank[7]),
    .chain_in_addr(hop_addr[7]),
    .chain_in_data(hop_data[7]),
    .chain_in_psum_valid(hop_psum_valid[7]),
    .chain_in_psum_error(hop_psum_error[7]),
    .chain_in_psum(hop_psum[7]),
    .chain_out_rst(hop_rst[8]),
    .chain_out_valid(hop_valid[8]),
    .chain_out_kind(hop_kind[8]),
    .chain_out_count(hop_count[8]),
    .chain_out_bank(hop_bank[8]),
    .chain_out_addr(hop_addr[8]),
    .chain_out_data(hop_data[8]),
    .chain_out_psum_valid(hop_psum_valid[8]),
    .chain_out_psum_error(hop_psum_error[8]),
    .chain_out_psum(hop_psum[8]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(hop_scan[7]),
    .scan_out(hop_scan[8])
  );

  assign scan_out[3:0] = hop_scan[8];
  assign scan_out[4] = 1'b0;

  // Chain return register
  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= hop_psum_valid[8];
    end
    row_error <= hop_psum_error[8];
    row_sum <= hop_psum[8];
  end

  // Scaling and results
  wdu_result_unit u_result_unit (
    .clk(core_clk),
    .rst(core_hold),
    .scan_en(scan_en),
    .row_valid(row_valid),
    .row_error(row_error),
    .row_sum(row_sum),
    .pass_start(pass_start),
    .pass_bank(pass_bank),
    .pass_last(pass_last),
    .credit_ok(credit_ok),
    .scale_write(scale_write),
    .scale_bank(scale_bank),
    .scale_half(scale_half),
    .scale_data(hop_data[0]),
    .scale_busy(scale_busy),
    .res_out_valid(result_valid),
    .res_out_ready(res_out_ready),
    .res_out_data(res_out_data),
    .beat_sent(beat_sent),
    .beat_error_rows(beat_error_rows),
    .format_error(format_error)
  );

  // The result port closes in the edge that core_hold rises, with the
  // ingress readies; the FIFO's own valid falls one edge later. res_out_ready
  // is left ungated, since it is the top's tightest input: a beat_sent in that
  // edge changes nothing, as core_hold clears the FIFO, the credits and the
  // counters in the same edge.
  assign res_out_valid = result_valid & port_enable;

  // Register ring
  wdu_register_ring u_register_ring (
    .core_clk(core_clk),
    .core_rst(core_hold),
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .pass_started(pass_start),
    .act_framing_error(act_framing_error),
    .bank_state(bank_state),
    .beat_sent(beat_sent),
    .beat_error_rows(beat_error_rows),
    .format_error(format_error)
  );

endmodule
