// Payload line reads, issued when the stream first reaches a line
module wdu_payload_reader (
  input  logic       clk,
  input  logic       rst,
  input  logic       cycle_valid,
  input  logic       cycle_first,
  input  logic       cycle_bank,
  input  logic [4:0] cycle_step,
  output logic       payload_read,
  output logic       payload_bank,
  output logic [7:0] payload_addr
);

  // Offset of the last byte used so far within its line. It starts at 31 (byte
  // -1) so that the carry out of the add marks the first use of every line,
  // line 0 included, and a pass of zero widths reads nothing.
  logic [4:0] last_byte;
  logic [4:0] last_byte_base;
  logic [7:0] next_line;
  logic [7:0] line;
  logic       carry;
  logic [4:0] sum;

  assign last_byte_base = cycle_first ? 5'd31 : last_byte;
  assign line = cycle_first ? 8'd0 : next_line;
  assign {carry, sum} = 6'(last_byte_base) + 6'(cycle_step);

  always_ff @(posedge clk) begin
    if (rst) begin
      last_byte <= 5'd31;
      next_line <= '0;
    end else if (cycle_valid) begin
      last_byte <= sum;
      next_line <= line + 8'(carry);
    end
  end

  // Line read
  always_ff @(posedge clk) begin
    if (rst) begin
      payload_read <= 1'b0;
    end else begin
      payload_read <= cycle_valid && carry;
    end
  end

  always_ff @(posedge clk) begin
    payload_bank <= cycle_bank;
    payload_addr <= line;
  end

endmodule
