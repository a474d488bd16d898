// Residual extraction and base add of one lane
module wdu_extractor (
  input  logic        clk,
  input  logic [63:0] window,
  input  logic [8:0]  width_select,
  input  logic [7:0]  base,
  output logic [63:0] weights
);

  logic [7:0][7:0] residual;

  // Residual i sits at bit i * width of the window. Width 0 selects nothing.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      residual[i] = '0;
      for (int w = 1; w <= 8; w++) begin
        residual[i] = residual[i] | (8'(window >> (i * w)) & 8'((1 << w) - 1) & {8{width_select[w]}});
      end
    end
  end

  // Weights wrap modulo 256
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      weights[8*i +: 8] <= base + residual[i];
    end
  end

endmodule
