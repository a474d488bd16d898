// INT8 dot product of the decoded weights with the active vector. Each cycle
// the weights of LANES groups are registered with the matching activations,
// multiplied in the next stage, summed by a two-stage adder tree and added to
// the row accumulator. The finished row sum is held for one cycle after the
// last groups of the row, when the chain adder takes it.
module wdu_dot_product
  import wdu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 weights_valid,
  input  logic [LANES*64-1:0]  weights,
  input  logic                 row_last,
  input  logic                 row_error,
  input  logic [8*COLUMNS-1:0] active,

  output logic                 row_valid,
  output logic                 row_sum_error,
  output logic [PSUM_BITS-1:0] row_sum
);

  localparam int PRODUCTS = 8 * LANES;
  localparam int QUARTER = PRODUCTS / 4;
  localparam int COLUMN_BITS = (ROW_CYCLES <= 8) ? 3 : 4;
  localparam int PRODUCT_BITS = 16;
  localparam int PARTIAL_BITS = 18;
  localparam int TREE_BITS = 20;
  localparam int ROW_BITS = 23;

  logic [COLUMN_BITS-1:0]          column;

  logic                            operand_clk;
  logic                            operand_valid;
  logic                            operand_first;
  logic                            operand_last;
  logic                            operand_error;
  logic [LANES*64-1:0]             weight_operand;
  logic [LANES*64-1:0]             activation_operand;
  logic signed [7:0]               weight_byte [PRODUCTS];
  logic signed [7:0]               activation_byte [PRODUCTS];

  logic                            product_clk;
  logic                            product_valid;
  logic                            product_first;
  logic                            product_last;
  logic                            product_error;
  logic signed [PRODUCT_BITS-1:0]  product [PRODUCTS];

  logic                            partial_valid;
  logic                            partial_first;
  logic                            partial_last;
  logic                            partial_error;
  logic signed [PARTIAL_BITS-1:0]  partial_next [4];
  logic signed [PARTIAL_BITS-1:0]  partial [4];

  logic                            tree_valid;
  logic                            tree_first;
  logic                            tree_last;
  logic                            tree_error;
  logic signed [TREE_BITS-1:0]     tree_sum;

  logic signed [ROW_BITS-1:0]      accumulator;

  // Column of the row
  always_ff @(posedge clk) begin
    if (rst) begin
      column <= '0;
    end else if (weights_valid) begin
      if (row_last) begin
        column <= '0;
      end else begin
        column <= column + 1'b1;
      end
    end
  end

  // Operand stage
  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= weights_valid;
    end
  end

  wdu_clock_gate operand_gate (
    .clk(clk),
    .enable(weights_valid),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_first <= (column == '0);
    operand_last <= row_last;
    operand_error <= row_error;
    weight_operand <= weights;
    activation_operand <= active[LANES*64*column +: LANES*64];
  end

  // Multipliers
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
  end

  wdu_clock_gate product_gate (
    .clk(clk),
    .enable(operand_valid),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  for (genvar i = 0; i < PRODUCTS; i++) begin : g_byte
    assign weight_byte[i] = weight_operand[8*i +: 8];
    assign activation_byte[i] = activation_operand[8*i +: 8];
  end

  always_ff @(posedge product_clk) begin
    product_first <= operand_first;
    product_last <= operand_last;
    product_error <= operand_error;
    for (int i = 0; i < PRODUCTS; i++) begin
      product[i] <= weight_byte[i] * activation_byte[i];
    end
  end

  // Adder tree, first stage
  for (genvar q = 0; q < 4; q++) begin : g_quarter
    if (QUARTER == 4) begin : g_four
      assign partial_next[q] = (PARTIAL_BITS'(product[4*q]) + PARTIAL_BITS'(product[4*q+1])) + (PARTIAL_BITS'(product[4*q+2]) + PARTIAL_BITS'(product[4*q+3]));
    end else begin : g_two
      assign partial_next[q] = PARTIAL_BITS'(product[2*q]) + PARTIAL_BITS'(product[2*q+1]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    partial_first <= product_first;
    partial_last <= product_last;
    partial_error <= product_error;
    for (int q = 0; q < 4; q++) begin
      partial[q] <= partial_next[q];
    end
  end

  // Adder tree, second stage
  always_ff @(posedge clk) begin
    if (rst) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    tree_first <= partial_first;
    tree_last <= partial_last;
    tree_error <= partial_error;
    tree_sum <= (TREE_BITS'(partial[0]) + TREE_BITS'(partial[1])) + (TREE_BITS'(partial[2]) + TREE_BITS'(partial[3]));
  end

  // Row accumulator
  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= tree_valid && tree_last;
    end
  end

  always_ff @(posedge clk) begin
    if (tree_valid) begin
      row_sum_error <= tree_error;
      if (tree_first) begin
        accumulator <= ROW_BITS'(tree_sum);
      end else begin
        accumulator <= accumulator + ROW_BITS'(tree_sum);
      end
    end
  end

  assign row_sum = PSUM_BITS'(accumulator);

endmodule
