// Row sum times BF16 scale, rounded once to BF16
//
// The row sum is made positive and normalised by a leading-zero shift, then
// multiplied exactly by the 8-bit scale significand in carry-save form. The
// 40-bit product is rounded to nearest even and packed. Flagged rows and
// special scales skip the datapath as a result kind and are packed at the end.
module wdu_bf16_scale (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_flagged,
  input  logic [31:0] in_sum,
  input  logic [15:0] in_scale,
  output logic        out_valid,
  output logic        out_flagged,
  output logic [15:0] out_result
);

  // Results that bypass the datapath
  localparam logic [1:0] KIND_ZERO = 2'd0;
  localparam logic [1:0] KIND_INFINITY = 2'd1;
  localparam logic [1:0] KIND_NAN = 2'd2;
  localparam logic [1:0] KIND_FLAGGED = 2'd3;

  localparam logic [15:0] NAN_RESULT = 16'h7FC0;
  localparam logic [15:0] FLAGGED_RESULT = 16'h7FC1;

  // Stage 1: magnitude of the row sum
  logic        s1_valid;
  logic        s1_flagged;
  logic        s1_sign;
  logic [31:0] s1_magnitude;
  logic [15:0] s1_scale;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
    s1_flagged <= in_flagged;
    s1_sign <= in_sum[31];
    s1_magnitude <= in_sum[31] ? 32'(-in_sum) : in_sum;
    s1_scale <= in_scale;
  end

  // Stage 2: operand classes, normalise by 16 and 8
  logic       scale_nan;
  logic       scale_infinite;
  logic       scale_zero;
  logic       sum_zero;
  logic       special;
  logic [1:0] kind;

  assign scale_nan = (s1_scale[14:7] == 8'hFF) && (s1_scale[6:0] != 7'd0);
  assign scale_infinite = (s1_scale[14:7] == 8'hFF) && (s1_scale[6:0] == 7'd0);
  assign scale_zero = (s1_scale[14:7] == 8'h00);
  assign sum_zero = (s1_magnitude == 32'd0);

  always_comb begin
    special = 1'b1;
    kind = KIND_ZERO;
    if (s1_flagged) begin
      kind = KIND_FLAGGED;
    end else if (scale_nan || (scale_infinite && sum_zero)) begin
      kind = KIND_NAN;
    end else if (scale_infinite) begin
      kind = KIND_INFINITY;
    end else if (!scale_zero && !sum_zero) begin
      special = 1'b0;
    end
  end

  logic        shift16;
  logic        shift8;
  logic [31:0] step16;
  logic [31:0] step8;

  assign shift16 = (s1_magnitude[31:16] == 16'd0);
  assign step16 = shift16 ? {s1_magnitude[15:0], 16'd0} : s1_magnitude;
  assign shift8 = (step16[31:24] == 8'd0);
  assign step8 = shift8 ? {step16[23:0], 8'd0} : step16;

  logic        s2_valid;
  logic        s2_flagged;
  logic        s2_sign;
  logic        s2_special;
  logic [1:0]  s2_kind;
  logic [7:0]  s2_exponent;
  logic [6:0]  s2_fraction;
  logic [1:0]  s2_shift;
  logic [31:0] s2_partial;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    s2_flagged <= s1_flagged;
    s2_sign <= s1_sign ^ s1_scale[15];
    s2_special <= special;
    s2_kind <= kind;
    s2_exponent <= s1_scale[14:7];
    s2_fraction <= s1_scale[6:0];
    s2_shift <= {shift16, shift8};
    s2_partial <= step8;
  end

  // Stage 3: normalise by 4, 2 and 1
  logic        shift4;
  logic        shift2;
  logic        shift1;
  logic [31:0] step4;
  logic [31:0] step2;
  logic [31:0] step1;

  assign shift4 = (s2_partial[31:28] == 4'd0);
  assign step4 = shift4 ? {s2_partial[27:0], 4'd0} : s2_partial;
  assign shift2 = (step4[31:30] == 2'd0);
  assign step2 = shift2 ? {step4[29:0], 2'd0} : step4;
  assign shift1 = !step2[31];
  assign step1 = shift1 ? {step2[30:0], 1'b0} : step2;

  logic        s3_valid;
  logic        s3_flagged;
  logic        s3_sign;
  logic        s3_special;
  logic [1:0]  s3_kind;
  logic [7:0]  s3_exponent;
  logic [6:0]  s3_fraction;
  logic [4:0]  s3_lead_zeros;
  logic [31:0] s3_significand;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
    s3_flagged <= s2_flagged;
    s3_sign <= s2_sign;
    s3_special <= s2_special;
    s3_kind <= s2_kind;
    s3_exponent <= s2_exponent;
    s3_fraction <= s2_fraction;
    s3_lead_zeros <= {s2_shift, shift4, shift2, shift1};
    s3_significand <= step1;
  end

  // Stage 4: partial products reduced to sum and carry
  logic [7:0]  multiplier;
  logic [39:0] partial [8];

  assign multiplier = {1'b1, s3_fraction};

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      partial[i] = multiplier[i] ? (40'(s3_significand) << i) : 40'd0;
    end
  end

  logic [39:0] level1_sum_a;
  logic [39:0] level1_carry_a;
  logic [39:0] level1_sum_b;
  logic [39:0] level1_carry_b;
  logic [39:0] level2_sum_a;
  logic [39:0] level2_carry_a;
  logic [39:0] level2_sum_b;
  logic [39:0] level2_carry_b;
  logic [39:0] level3_sum;
  logic [39:0] level3_carry;
  logic [39:0] level4_sum;
  logic [39:0] level4_carry;

  // The product is below 2^40, so carries out of bit 39 are dropped.
  assign level1_sum_a = partial[0] ^ partial[1] ^ partial[2];
  assign level1_carry_a = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
  assign level1_sum_b = partial[3] ^ partial[4] ^ partial[5];
  assign level1_carry_b = ((partial[3] & partial[4]) | (partial[3] & partial[5]) | (partial[4] & partial[5])) << 1;

  assign level2_sum_a = level1_sum_a ^ level1_carry_a ^ level1_sum_b;
  assign level2_carry_a = ((level1_sum_a & level1_carry_a) | (level1_sum_a & level1_sum_b) | (level1_carry_a & level1_sum_b)) << 1;
  assign level2_sum_b = level1_carry_b ^ partial[6] ^ partial[7];
  assign level2_carry_b = ((level1_carry_b & partial[6]) | (level1_carry_b & partial[7]) | (partial[6] & partial[7])) << 1;

  assign level3_sum = level2_sum_a ^ level2_carry_a ^ level2_sum_b;
  assign level3_carry = ((level2_sum_a & level2_carry_a) | (level2_sum_a & level2_sum_b) | (level2_carry_a & level2_sum_b)) << 1;

  assign level4_sum = level3_sum ^ level3_carry ^ level2_carry_b;
  assign level4_carry = ((level3_sum & level3_carry) | (level3_sum & level2_carry_b) | (level3_carry & level2_carry_b)) << 1;

  // Biased exponent for a product significand in [1, 2)
  logic [9:0] exponent;

  assign exponent = 10'(s3_exponent) + 10'd31 - 10'(s3_lead_zeros);

  logic        s4_valid;
  logic        s4_flagged;
  logic        s4_sign;
  logic        s4_special;
  logic [1:0]  s4_kind;
  logic [9:0]  s4_exponent;
  logic [39:0] s4_sum;
  logic [39:0] s4_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
    s4_flagged <= s3_flagged;
    s4_sign <= s3_sign;
    s4_special <= s3_special;
    s4_kind <= s3_kind;
    s4_exponent <= exponent;
    s4_sum <= level4_sum;
    s4_carry <= level4_carry;
  end

  // Stage 5: carry-propagate add
  logic [39:0] product;

  assign product = s4_sum + s4_carry;

  logic       s5_valid;
  logic       s5_flagged;
  logic       s5_sign;
  logic       s5_special;
  logic [1:0] s5_kind;
  logic [9:0] s5_exponent;
  logic [9:0] s5_product;
  logic       s5_sticky;

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
    s5_flagged <= s4_flagged;
    s5_sign <= s4_sign;
    s5_special <= s4_special;
    s5_kind <= s4_kind;
    s5_exponent <= s4_exponent;
    s5_product <= product[39:30];
    s5_sticky <= (product[29:0] != 30'd0);
  end

  // Stage 6: round to nearest even and pack
  logic       high;
  logic [7:0] significand;
  logic       round_bit;
  logic       sticky;
  logic       round_up;
  logic [8:0] rounded;
  logic [9:0] result_exponent;
  logic       overflow;
  logic [15:0] result;

  assign high = s5_product[9];
  assign significand = high ? s5_product[9:2] : s5_product[8:1];
  assign round_bit = high ? s5_product[1] : s5_product[0];
  assign sticky = high ? (s5_product[0] | s5_sticky) : s5_sticky;
  assign round_up = round_bit && (sticky || significand[0]);
  assign rounded = 9'(significand) + 9'(round_up);
  assign result_exponent = s5_exponent + 10'(high) + 10'(rounded[8]);
  assign overflow = (result_exponent >= 10'd255);

  // A nonzero integer times a normal scale is at least 2^-126, so the
  // datapath never has to flush a result to zero.
  always_comb begin
    if (s5_special) begin
      case (s5_kind)
        KIND_ZERO: result = {s5_sign, 15'd0};
        KIND_INFINITY: result = {s5_sign, 8'hFF, 7'd0};
        KIND_NAN: result = NAN_RESULT;
        default: result = FLAGGED_RESULT;
      endcase
    end else if (overflow) begin
      result = {s5_sign, 8'hFF, 7'd0};
    end else begin
      result = {s5_sign, result_exponent[7:0], rounded[6:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s5_valid;
    end
    out_flagged <= s5_flagged;
    out_result <= result;
  end

endmodule
