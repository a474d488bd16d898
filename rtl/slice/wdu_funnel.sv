// Funnel from the alignment buffer to one lane's 64-bit window
module wdu_funnel (
  input  logic         clk,
  input  logic [511:0] lines,
  input  logic [7:0]   block,
  input  logic [2:0]   offset,
  output logic [63:0]  window
);

  // The buffer is a ring of 64 bytes, so the coarse shift wraps
  logic [639:0] ring;
  logic [127:0] coarse;
  logic [127:0] coarse_q;
  logic [7:0]   fine_select;
  logic [63:0]  fine;

  assign ring = {lines[127:0], lines};

  // Coarse shift by 8-byte blocks
  always_comb begin
    coarse = '0;
    for (int b = 0; b < 8; b++) begin
      coarse = coarse | (ring[64*b +: 128] & {128{block[b]}});
    end
  end

  always_ff @(posedge clk) begin
    coarse_q <= coarse;
    fine_select <= 8'(1) << offset;
  end

  // Fine shift by bytes
  always_comb begin
    fine = '0;
    for (int f = 0; f < 8; f++) begin
      fine = fine | (coarse_q[8*f +: 64] & {64{fine_select[f]}});
    end
  end

  always_ff @(posedge clk) begin
    window <= fine;
  end

endmodule
