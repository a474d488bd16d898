// Row scales of both banks, written a half bank per beat
module wdu_scale_store (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write,
  input  logic         write_bank,
  input  logic         write_half,
  input  logic [511:0] write_data,
  input  logic [3:0][5:0] read_row,
  output logic [1:0][15:0] read_scales
);

  // Half banks, indexed by bank and half
  logic [511:0] halves [4];

  for (genvar h = 0; h < 4; h++) begin : g_half
    logic         half_clk;
    logic [511:0] scales_q;

    wdu_clock_gate u_gate (
      .clk(clk),
      .enable(write && {write_bank, write_half} == 2'(h)),
      .test_enable(scan_en),
      .gated_clk(half_clk)
    );

    always_ff @(posedge half_clk) begin
      scales_q <= write_data;
    end

    assign halves[h] = scales_q;
  end

  // Registered read of the row's scale in both banks
  // The row count is known several cycles before its row arrives, so the
  // lookup is registered here and the bank is chosen in the next stage.
  // Every copy of the row count selects four bits of the scale.
  logic [1:0][15:0] bank_scales;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar k = 0; k < 4; k++) begin : g_read
      logic [511:0] half_scales;

      assign half_scales = halves[{1'(b), read_row[k][5]}];
      assign bank_scales[b][4*k +: 4] = half_scales[16*read_row[k][4:0] + 4*k +: 4];
    end
  end

  always_ff @(posedge clk) begin
    read_scales <= bank_scales;
  end

endmodule
