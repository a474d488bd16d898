// Row scales of both banks, written a half bank per beat
module wdu_scale_store (
  input  logic         clk,
  input  logic         write,
  input  logic         write_bank,
  input  logic         write_half,
  input  logic [511:0] write_data,
  input  logic         read_bank,
  input  logic [5:0]   read_row,
  output logic [15:0]  read_scale
);

  logic [15:0] scales [2][64];

  // Write a half bank
  always_ff @(posedge clk) begin
    for (int j = 0; j < 32; j++) begin
      if (write) begin
        scales[write_bank][{write_half, 5'(j)}] <= write_data[16*j +: 16];
      end
    end
  end

  // Unregistered read, captured by the first stage of the scaling pipeline
  assign read_scale = scales[read_bank][read_row];

endmodule
