// Pass sequencer and chain distributor
//
// Each bank steps through free, full, active and draining. Tiles run in commit
// order with B passes each, and a pass command goes on the chain as soon as a
// tile has passes left, the next vector is in the slices, eight result credits
// are free and the previous command is PASS_CYCLES old. The chain output
// register takes the due command first, then an activation pair, then a
// weight beat. A granted scale beat passes the register without a valid bit.
module wdu_sequencer
  import wdu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Commit from the weight port
  input  logic         commit_valid,
  input  logic         commit_bank,
  input  logic [3:0]   commit_batch,

  // Pass conditions
  input  logic         credit_ok,
  input  logic         vector_ready,

  // Activation pair
  input  logic         act_request,
  output logic         act_grant,
  input  logic [511:0] act_data,
  input  logic [2:0]   act_slice,
  input  logic         act_half,

  // Weight beat
  input  logic         wgt_request,
  input  logic         wgt_beat,
  output logic         wgt_grant,
  input  logic [1:0]   wgt_kind,
  input  logic [2:0]   wgt_slice,
  input  logic [7:0]   wgt_addr,
  input  logic         wgt_bank,
  input  logic [511:0] wgt_data,

  // Chain output register
  output logic         chain_valid,
  output logic [1:0]   chain_kind,
  output logic [2:0]   chain_count,
  output logic         chain_bank,
  output logic [7:0]   chain_addr,
  output logic [511:0] chain_data,

  // Pass events
  output logic         pass_start,
  output logic         pass_bank,
  output logic         pass_last,
  output logic [3:0]   bank_state
);

  localparam logic [1:0] BANK_FREE = 2'd0;
  localparam logic [1:0] BANK_FULL = 2'd1;
  localparam logic [1:0] BANK_ACTIVE = 2'd2;
  localparam logic [1:0] BANK_DRAINING = 2'd3;

  localparam int DRAIN_BITS = $clog2(BANK_FREE_CYCLE + 1);
  localparam int GAP_BITS = $clog2(PASS_CYCLES);

  logic [1:0]            state [2];
  logic [3:0]            batch [2];
  logic [DRAIN_BITS-1:0] drain_wait [2];
  logic [3:0]            passes_left;
  logic                  next_bank;
  logic [GAP_BITS-1:0]   gap_wait;

  logic                  has_active;
  logic                  active_bank;
  logic                  next_full;
  logic                  pass_due;
  logic                  command_bank;
  logic                  command_last;
  logic [511:0]          data_next;

  // Pass decision
  assign has_active = (state[0] == BANK_ACTIVE) | (state[1] == BANK_ACTIVE);
  assign active_bank = state[1] == BANK_ACTIVE;
  assign next_full = state[next_bank] == BANK_FULL;
  assign command_bank = has_active ? active_bank : next_bank;
  assign command_last = has_active ? (passes_left == 4'd1) : (batch[next_bank] == 4'd0);
  assign pass_due = (has_active | next_full) & vector_ready & credit_ok & (gap_wait == '0);

  // Chain priority
  assign act_grant = act_request & ~pass_due;
  assign wgt_grant = wgt_request & ~pass_due & ~act_request;

  // Weight data arrives zeroed when not granted
  assign data_next = ({512{act_grant}} & act_data) | wgt_data;

  // Chain output register
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_valid <= 1'b0;
    end else begin
      chain_valid <= pass_due | act_request | (wgt_request & wgt_beat);
    end
  end

  always_ff @(posedge clk) begin
    chain_data <= data_next;
    if (pass_due) begin
      chain_kind <= BEAT_COMMAND;
      chain_count <= 3'd0;
      chain_bank <= command_bank;
      chain_addr <= 8'd0;
    end else if (act_request) begin
      chain_kind <= BEAT_ACTIVATION;
      chain_count <= act_slice;
      chain_bank <= 1'b0;
      chain_addr <= {7'd0, act_half};
    end else begin
      chain_kind <= wgt_kind;
      chain_count <= wgt_slice;
      chain_bank <= wgt_bank;
      chain_addr <= wgt_addr;
    end
  end

  // Bank states
  for (genvar b = 0; b < 2; b++) begin : g_bank
    always_ff @(posedge clk) begin
      if (rst) begin
        state[b] <= BANK_FREE;
        batch[b] <= 4'd0;
        drain_wait[b] <= '0;
      end else if (commit_valid && commit_bank == 1'(b)) begin
        state[b] <= BANK_FULL;
        batch[b] <= commit_batch;
      end else if (pass_due && command_bank == 1'(b)) begin
        if (command_last) begin
          state[b] <= BANK_DRAINING;
          drain_wait[b] <= DRAIN_BITS'(BANK_FREE_CYCLE);
        end else begin
          state[b] <= BANK_ACTIVE;
        end
      end else if (drain_wait[b] != '0) begin
        drain_wait[b] <= drain_wait[b] - 1'b1;
      end else if (state[b] == BANK_DRAINING) begin
        state[b] <= BANK_FREE;
      end
    end
  end

  assign bank_state = {state[1], state[0]};

  // Tile order and pass spacing
  always_ff @(posedge clk) begin
    if (rst) begin
      next_bank <= 1'b0;
      passes_left <= 4'd0;
      gap_wait <= '0;
    end else begin
      if (pass_due && !has_active) begin
        next_bank <= ~next_bank;
      end else if (commit_valid && state[~commit_bank] != BANK_FULL) begin
        next_bank <= commit_bank;
      end
      if (pass_due) begin
        passes_left <= has_active ? passes_left - 4'd1 : batch[next_bank];
        gap_wait <= GAP_BITS'(PASS_CYCLES - 1);
      end else if (gap_wait != '0) begin
        gap_wait <= gap_wait - 1'b1;
      end
    end
  end

  // Pass events for the result unit and the ring
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_start <= 1'b0;
      pass_bank <= 1'b0;
      pass_last <= 1'b0;
    end else begin
      pass_start <= pass_due;
      pass_bank <= command_bank;
      pass_last <= command_last;
    end
  end

endmodule
