// Active and shadow activation vectors of the slice. Activation beats load a
// half of the shadow vector. One cycle after cycle ACT_COPY_CYCLE of a pass the
// shadow vector is copied into the active set, which then holds every beat that
// sat in the input register up to that cycle and changes just as the first
// weights of the pass select their activations.
module wdu_activation_store
  import wdu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      start,
  input  logic                      activation_write,
  input  logic                      half,
  input  logic [BEAT_DATA_BITS-1:0] beat_data,
  output logic [8*COLUMNS-1:0]      active
);

  localparam int COUNT_BITS = (ACT_COPY_CYCLE < 16) ? 4 : 5;

  logic                      copy_pending;
  logic [COUNT_BITS-1:0]     copy_count;
  logic                      copy;
  logic                      low_clk;
  logic                      high_clk;
  logic                      active_clk;
  logic [BEAT_DATA_BITS-1:0] shadow_low;
  logic [BEAT_DATA_BITS-1:0] shadow_high;

  // Shadow halves
  wdu_clock_gate low_gate (
    .clk(clk),
    .enable(activation_write && !half),
    .test_enable(scan_en),
    .gated_clk(low_clk)
  );

  wdu_clock_gate high_gate (
    .clk(clk),
    .enable(activation_write && half),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge low_clk) begin
    shadow_low <= beat_data;
  end

  always_ff @(posedge high_clk) begin
    shadow_high <= beat_data;
  end

  // Copy timing
  assign copy = copy_pending && (copy_count == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_pending <= 1'b0;
    end else if (start) begin
      copy_pending <= 1'b1;
    end else if (copy) begin
      copy_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      copy_count <= COUNT_BITS'(ACT_COPY_CYCLE);
    end else if (copy_pending) begin
      copy_count <= copy_count - 1'b1;
    end
  end

  // Active set
  wdu_clock_gate active_gate (
    .clk(clk),
    .enable(copy),
    .test_enable(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    active <= {shadow_high, shadow_low};
  end

endmodule
