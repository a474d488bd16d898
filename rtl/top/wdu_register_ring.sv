// Register ring: ring stop on ring_clk and core registers on core_clk
module wdu_register_ring (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [47:0]  ring_out_data,
  input  logic         pass_started,
  input  logic         act_framing_error,
  input  logic [3:0]   bank_state,
  input  logic         beat_sent,
  input  logic [3:0]   beat_error_rows,
  input  logic         format_error
);

  // Crossing signals
  logic        request;
  logic [2:0]  request_index;
  logic        request_write;
  logic        request_data;
  logic        acknowledge;
  logic [31:0] response_data;

  wdu_ring_stop ring_stop (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .core_reset     (core_rst),
    .request        (request),
    .request_index  (request_index),
    .request_write  (request_write),
    .request_data   (request_data),
    .acknowledge    (acknowledge),
    .response_data  (response_data)
  );

  wdu_core_regs core_regs (
    .clk               (core_clk),
    .rst               (core_rst),
    .request           (request),
    .request_index     (request_index),
    .request_write     (request_write),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .response_data     (response_data),
    .pass_started      (pass_started),
    .act_framing_error (act_framing_error),
    .bank_state        (bank_state),
    .beat_sent         (beat_sent),
    .beat_error_rows   (beat_error_rows),
    .format_error      (format_error)
  );

endmodule
