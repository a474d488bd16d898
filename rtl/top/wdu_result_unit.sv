// Row scaling, beat packing and result FIFO
//
// Each row sum from the chain is scaled by its row's BF16 scale, found from
// the descriptor of the pass it belongs to and its row count, and packed into
// the result FIFO. A pass reserves its 8 beats as result credits when it
// starts, so the FIFO always has room for the rows that arrive.
module wdu_result_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         row_valid,
  input  logic         row_error,
  input  logic [31:0]  row_sum,
  input  logic         pass_start,
  input  logic         pass_bank,
  input  logic         pass_last,
  output logic         credit_ok,
  input  logic         scale_write,
  input  logic         scale_bank,
  input  logic         scale_half,
  input  logic [511:0] scale_data,
  output logic [1:0]   scale_busy,
  output logic         res_out_valid,
  input  logic         res_out_ready,
  output logic [127:0] res_out_data,
  output logic         beat_sent,
  output logic [3:0]   beat_error_rows,
  output logic         format_error
);

  localparam int CREDITS = 16;
  localparam int PASS_BEATS = 8;

  // Pass descriptors
  // The rows of a pass end before the pass after next can start, so two
  // entries are enough.
  logic       pass_banks [2];
  logic       pass_lasts [2];
  logic       pass_head;
  logic       pass_tail;
  logic [1:0] pass_count;
  logic [5:0] row;
  logic [5:0] row_next;
  logic       row_bank;
  logic       row_last;
  logic       pass_done;

  assign row_bank = pass_banks[pass_head];
  assign row_last = pass_lasts[pass_head];
  assign pass_done = row_valid && (row == 6'd63);
  assign row_next = row + 6'(row_valid);

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_banks[pass_tail] <= pass_bank;
      pass_lasts[pass_tail] <= pass_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_head <= 1'b0;
      pass_tail <= 1'b0;
      pass_count <= 2'd0;
    end else begin
      if (pass_start) begin
        pass_tail <= !pass_tail;
      end
      if (pass_done) begin
        pass_head <= !pass_head;
      end
      if (pass_start && !pass_done) begin
        pass_count <= pass_count + 2'd1;
      end else if (!pass_start && pass_done) begin
        pass_count <= pass_count - 2'd1;
      end
    end
  end

  // The row count is kept like its copies below. Synthesis would otherwise
  // fold it into one of them, and the netlist would lose a register that the
  // RTL comparison pairs by name.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      row <= 6'd0;
    end else begin
      row <= row_next;
    end
  end

  // The scale read is 32 multiplexers of 64 inputs, so each quarter of it
  // takes the row from its own copy of the row count. The keep attribute
  // stops synthesis from merging the equal copies. Rows arrive at least
  // ROW_CYCLES apart, so the count of the next row is settled well before
  // the registered lookup is used.
  logic [3:0][5:0] scale_row;

  for (genvar k = 0; k < 4; k++) begin : g_scale_row
    logic [5:0] row_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        row_q <= 6'd0;
      end else begin
        row_q <= row_next;
      end
    end

    assign scale_row[k] = row_q;
  end

  // Scale sets in use
  // A bank's set is held from the start of its last pass until the scale of
  // row 63 of that pass has been read into the pipeline.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (rst) begin
        scale_busy[b] <= 1'b0;
      end else if (pass_start && pass_last && (pass_bank == 1'(b))) begin
        scale_busy[b] <= 1'b1;
      end else if (pass_done && row_last && (row_bank == 1'(b))) begin
        scale_busy[b] <= 1'b0;
      end
    end
  end

  // Scale lookup and arithmetic
  logic [1:0][15:0] bank_scales;
  logic [15:0] scale;
  logic        scaled_valid;
  logic        scaled_flagged;
  logic [15:0] scaled_result;

  wdu_scale_store scale_store (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (scale_write),
    .write_bank (scale_bank),
    .write_half (scale_half),
    .write_data (scale_data),
    .read_row   (scale_row),
    .read_scales(bank_scales)
  );

  assign scale = bank_scales[row_bank];

  wdu_bf16_scale multiply (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (row_valid),
    .in_flagged  (row_error),
    .in_sum      (row_sum),
    .in_scale    (scale),
    .out_valid   (scaled_valid),
    .out_flagged (scaled_flagged),
    .out_result  (scaled_result)
  );

  assign format_error = scaled_valid && scaled_flagged;

  // Packing and output
  wdu_result_fifo result_fifo (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .write           (scaled_valid),
    .write_data      (scaled_result),
    .res_out_valid   (res_out_valid),
    .res_out_ready   (res_out_ready),
    .res_out_data    (res_out_data),
    .beat_sent       (beat_sent),
    .beat_error_rows (beat_error_rows)
  );

  // Result credits
  // beat_sent follows res_out_ready, which arrives 400 ps into the cycle, so
  // both outcomes are prepared from registers and the port only selects.
  logic [4:0] credits;
  logic [4:0] credits_kept;
  logic [4:0] credits_returned;
  logic       ok_kept;
  logic       ok_returned;

  assign credits_kept = credits - (pass_start ? 5'(PASS_BEATS) : 5'd0);
  assign credits_returned = credits_kept + 5'd1;
  assign ok_kept = credits_kept >= 5'(PASS_BEATS);
  assign ok_returned = credits_kept >= 5'(PASS_BEATS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 5'(CREDITS);
      credit_ok <= 1'b1;
    end else if (beat_sent) begin
      credits <= credits_returned;
      credit_ok <= ok_returned;
    end else begin
      credits <= credits_kept;
      credit_ok <= ok_kept;
    end
  end

  // Protocol checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(pass_start && (credits < 5'(PASS_BEATS))));
      assert (!(beat_sent && (credits == 5'(CREDITS))));
      assert (!(pass_start && (pass_count == 2'd2) && !pass_done));
      assert (!(row_valid && (pass_count == 2'd0)));
    end
  end

endmodule
