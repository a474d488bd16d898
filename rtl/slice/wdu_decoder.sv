// Decode front end of the slice. Headers are read at the pass rate from the
// cycle after start, and a lead counter adds up the group lengths so that each
// payload line is read once, in order, exactly when the stream first reaches
// it, and never when the pass does not need it. Because a cycle consumes at
// most 16 bytes, the line that a read replaces in the two-slot alignment buffer
// is no longer in use when the new line lands, so the buffer needs no flow
// control, and back-to-back passes run on with reads of one pass strictly
// after those of the other.
module wdu_decoder
  import wdu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                start,
  input  logic                start_bank,
  output logic                header_read,
  output logic                header_bank,
  output logic [7:0]          header_addr,
  input  logic [63:0]         header_data,
  output logic                payload_read,
  output logic                payload_bank,
  output logic [7:0]          payload_addr,
  input  logic [255:0]        payload_data,
  output logic                weights_valid,
  output logic [LANES*64-1:0] weights,
  output logic                row_last,
  output logic                row_error
);

  // The row flag waits for the last header word of the row, which takes
  // longer than the datapath with one lane. The extra stages sit ahead of the
  // line reads, so a line still lands one cycle before the pointer needs it.
  localparam int LEAD_STAGE = DECODE_LATENCY - 11;
  localparam int POINTER_STAGE = LEAD_STAGE + 4;
  localparam int EXTRACT_STAGE = POINTER_STAGE + 2;

  typedef struct packed {
    logic                  first;
    logic                  last;
    logic                  row_last;
    logic                  bank;
    logic [4:0]            step;
    logic [LANES-1:0][3:0] width;
    logic [LANES-1:0][7:0] base;
  } cycle_info_t;

  // Header unit
  logic                  header_valid;
  cycle_info_t           header_info;
  logic                  row_flag;

  wdu_header_unit u_header_unit (
    .clk             (clk),
    .rst             (rst),
    .start           (start),
    .start_bank      (start_bank),
    .header_read     (header_read),
    .header_bank     (header_bank),
    .header_addr     (header_addr),
    .header_data     (header_data),
    .cycle_valid     (header_valid),
    .cycle_first     (header_info.first),
    .cycle_last      (header_info.last),
    .cycle_row_last  (header_info.row_last),
    .cycle_bank      (header_info.bank),
    .cycle_width     (header_info.width),
    .cycle_base      (header_info.base),
    .cycle_step      (header_info.step),
    .row_flag        (row_flag)
  );

  // Group field pipeline
  logic [EXTRACT_STAGE:0] info_valid;
  cycle_info_t            info [EXTRACT_STAGE+1];

  always_comb info_valid[0] = header_valid;
  always_comb info[0] = header_info;

  for (genvar s = 1; s <= EXTRACT_STAGE; s++) begin : g_stage
    always_ff @(posedge clk) begin
      if (rst) begin
        info_valid[s] <= 1'b0;
      end else begin
        info_valid[s] <= info_valid[s-1];
      end
    end

    always_ff @(posedge clk) begin
      info[s] <= info[s-1];
    end
  end

  cycle_info_t extract_info;
  always_comb extract_info = info[EXTRACT_STAGE];
  cycle_info_t lead_info;
  always_comb lead_info = info[LEAD_STAGE];
  cycle_info_t pointer_info;
  always_comb pointer_info = info[POINTER_STAGE];
  cycle_info_t width_info;
  always_comb width_info = info[POINTER_STAGE-1];

  // Payload line reads
  wdu_payload_reader u_payload_reader (
    .clk          (clk),
    .rst          (rst),
    .cycle_valid  (info_valid[LEAD_STAGE]),
    .cycle_first  (lead_info.first),
    .cycle_bank   (lead_info.bank),
    .cycle_step   (lead_info.step),
    .payload_read (payload_read),
    .payload_bank (payload_bank),
    .payload_addr (payload_addr)
  );

  // Alignment buffer
  logic [511:0] lines;

  wdu_align_buffer u_align_buffer (
    .clk          (clk),
    .rst          (rst),
    .payload_read (payload_read),
    .payload_data (payload_data),
    .lines        (lines)
  );

  // Bit pointer
  logic [LANES-1:0][7:0] lane_block;
  logic [LANES-1:0][2:0] lane_byte;

  wdu_bit_pointer u_bit_pointer (
    .clk         (clk),
    .rst         (rst),
    .cycle_valid (info_valid[POINTER_STAGE]),
    .cycle_last  (pointer_info.last),
    .cycle_step  (pointer_info.step),
    .next_width  (width_info.width),
    .lane_block  (lane_block),
    .lane_byte   (lane_byte)
  );

  // Funnel and extractors
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [63:0] window;
    logic [8:0]  width_select;

    wdu_funnel u_funnel (
      .clk    (clk),
      .lines  (lines),
      .block  (lane_block[l]),
      .offset (lane_byte[l]),
      .window (window)
    );

    cycle_info_t lane_width_info;
    cycle_info_t lane_base_info;
    logic [LANES-1:0][3:0] lane_widths;
    logic [LANES-1:0][7:0] lane_bases;
    assign lane_width_info = info[EXTRACT_STAGE-1];
    assign lane_base_info = info[EXTRACT_STAGE];
    assign lane_widths = lane_width_info.width;
    assign lane_bases = lane_base_info.base;

    always_ff @(posedge clk) begin
      width_select <= 9'(1) << lane_widths[l];
    end

    wdu_extractor u_extractor (
      .clk          (clk),
      .window       (window),
      .width_select (width_select),
      .base         (lane_bases[l]),
      .weights      (weights[64*l +: 64])
    );
  end

  // Outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      weights_valid <= 1'b0;
      row_last <= 1'b0;
      row_error <= 1'b0;
    end else begin
      weights_valid <= info_valid[EXTRACT_STAGE];
      row_last <= info_valid[EXTRACT_STAGE] && extract_info.row_last;
      row_error <= info_valid[EXTRACT_STAGE] && row_flag;
    end
  end

endmodule
