// Byte pointer into the alignment buffer
module wdu_bit_pointer
  import wdu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  cycle_valid,
  input  logic                  cycle_last,
  input  logic [4:0]            cycle_step,
  input  logic [LANES-1:0][3:0] next_width,
  output logic [LANES-1:0][7:0] lane_block,
  output logic [LANES-1:0][2:0] lane_byte
);

  // Group offsets are multiples of 8 bits, so the pointer counts bytes. Bit 5
  // selects the buffer slot, and the carry into it is the line advance.
  logic [5:0] pointer;
  logic [5:0] advance;
  logic [5:0] rounded;
  logic [5:0] pointer_next;

  assign advance = pointer + 6'(cycle_step);

  // The next pass starts on a fresh line, as its reads do
  assign rounded = {advance[5] ^ (advance[4:0] != 5'd0), 5'd0};

  always_comb begin
    pointer_next = pointer;
    if (cycle_valid) begin
      pointer_next = cycle_last ? rounded : advance;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= '0;
    end else begin
      pointer <= pointer_next;
    end
  end

  // Lane pointers of the next cycle. The block select is one-hot so that the
  // funnel's widest fanout comes straight from a flop.
  logic [LANES-1:0][5:0] lane_next;

  always_comb begin
    logic [5:0] offset;
    offset = pointer_next;
    for (int l = 0; l < LANES; l++) begin
      lane_next[l] = offset;
      offset = offset + 6'(next_width[l]);
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_block[l] <= 8'(1) << (lane_next[l] >> 3);
      lane_byte[l] <= 3'(lane_next[l]);
    end
  end

endmodule
