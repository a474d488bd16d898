// Header reader and per-cycle group fields of the decoder
module wdu_header_unit
  import wdu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  start,
  input  logic                  start_bank,
  output logic                  header_read,
  output logic                  header_bank,
  output logic [7:0]            header_addr,
  input  logic [63:0]           header_data,
  output logic                  cycle_valid,
  output logic                  cycle_first,
  output logic                  cycle_last,
  output logic                  cycle_row_last,
  output logic                  cycle_bank,
  output logic [LANES-1:0][3:0] cycle_width,
  output logic [LANES-1:0][7:0] cycle_base,
  output logic [4:0]            cycle_step,
  output logic                  row_flag
);

  localparam int WORD_CYCLES = 4 / LANES;
  localparam int PHASE_BITS = 3 - LANES;
  localparam int ROW_BITS = 5 - LANES;
  localparam int COUNT_BITS = 11 - LANES;
  localparam int HOLD_SLOTS = 4 - LANES;

  // Pass cycle counter
  logic                  running;
  logic [COUNT_BITS-1:0] count;
  logic                  count_end;
  logic                  word_end;

  assign count_end = (count == COUNT_BITS'(PASS_CYCLES - 1));
  assign word_end = &count[PHASE_BITS-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      count <= '0;
    end else if (start) begin
      running <= 1'b1;
      count <= '0;
    end else if (running) begin
      running <= !count_end;
      count <= count + 1'b1;
    end
  end

  // Header word reads
  always_ff @(posedge clk) begin
    if (rst) begin
      header_read <= 1'b0;
    end else begin
      header_read <= start || (running && word_end && !count_end);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      header_bank <= start_bank;
    end
  end

  assign header_addr = count[COUNT_BITS-1 -: 8];

  // Cycle flags, delayed to the header data
  logic [1:0]            flag_valid;
  logic [PHASE_BITS-1:0] flag_phase [2];
  logic [1:0]            flag_first;
  logic [1:0]            flag_last;
  logic [1:0]            flag_row_last;
  logic [1:0]            flag_row_tail;
  logic [1:0]            flag_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_valid <= '0;
    end else begin
      flag_valid <= {flag_valid[0], running};
    end
  end

  always_ff @(posedge clk) begin
    flag_phase[0] <= count[PHASE_BITS-1:0];
    flag_phase[1] <= flag_phase[0];
    flag_first <= {flag_first[0], count == '0};
    flag_last <= {flag_last[0], count_end};
    flag_row_last <= {flag_row_last[0], &count[ROW_BITS-1:0]};
    flag_row_tail <= {flag_row_tail[0], &count[ROW_BITS-1:PHASE_BITS]};
    flag_bank <= {flag_bank[0], header_bank};
  end

  // Header slots without bits 15:12
  logic [3:0][11:0]            fresh_slot;
  logic [HOLD_SLOTS-1:0][11:0] hold_slot;
  logic                        fresh;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      fresh_slot[s] <= header_data[16*s +: 12];
    end
  end

  assign fresh = flag_valid[1] && (flag_phase[1] == '0);

  // Later slots held for the rest of the word
  always_ff @(posedge clk) begin
    if (fresh) begin
      hold_slot <= fresh_slot[3:LANES];
    end
  end

  // Slot select and width clamp
  logic [LANES-1:0][11:0] lane_field;
  logic [11:0] field;
  logic [LANES-1:0][3:0]  lane_width;
  logic [4:0]             lane_step;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_field[l] = fresh_slot[l];
      for (int p = 1; p < WORD_CYCLES; p++) begin
        if (flag_phase[1] == PHASE_BITS'(p)) begin
          lane_field[l] = hold_slot[(p-1)*LANES + l];
        end
      end
    end
  end

  // Widths 9 to 15 decode as 8 so that a group never outgrows its window
  always_comb begin
    lane_step = '0;
    for (int l = 0; l < LANES; l++) begin
      field = lane_field[l];
      lane_width[l] = field[11] ? 4'd8 : field[11:8];
      lane_step = lane_step + 5'(lane_width[l]);
    end
  end

  // Format error of the pass up to the current word
  logic [3:0] slot_error;
  logic       word_error;
  logic       pass_error;
  logic       error_so_far;

  for (genvar s = 0; s < 4; s++) begin : g_error
    assign slot_error[s] = fresh_slot[s][11] && (fresh_slot[s][10:8] != 3'd0);
  end

  assign word_error = |slot_error;
  assign error_so_far = (pass_error && !flag_first[1]) || word_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_error <= 1'b0;
    end else if (fresh) begin
      pass_error <= error_so_far;
    end
  end

  // The flag of a row is known once its last header word is in, and it then
  // changes exactly when the row's first groups leave the extractors.
  always_ff @(posedge clk) begin
    if (rst) begin
      row_flag <= 1'b0;
    end else if (fresh && flag_row_tail[1]) begin
      row_flag <= error_so_far;
    end
  end

  // Group fields of the cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_valid <= 1'b0;
    end else begin
      cycle_valid <= flag_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    cycle_first <= flag_first[1];
    cycle_last <= flag_last[1];
    cycle_row_last <= flag_row_last[1];
    cycle_bank <= flag_bank[1];
    cycle_step <= lane_step;
    for (int l = 0; l < LANES; l++) begin
      cycle_width[l] <= lane_width[l];
      cycle_base[l] <= 8'(lane_field[l]);
    end
  end

endmodule
