// Activation port buffer, beat pairing and vector gating
//
// Two port beats form one distribution beat of 64 activations, addressed to
// slice index/2 and half index%2 by a count of the pairs sent. Once the 16th
// pair of a vector is on the chain, the next vector is held back until the
// pass that uses the sent vector has copied it into the active set of slice 0.
module wdu_activation_ingress
  import wdu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_enable,
  input  logic         scan_en,

  // Port
  input  logic         act_in_valid,
  output logic         act_in_ready,
  input  logic [255:0] act_in_data,
  input  logic         act_in_last,

  // Chain slot
  input  logic         pass_start,
  output logic         chain_request,
  input  logic         chain_grant,
  output logic [511:0] pair_data,
  output logic [2:0]   pair_slice,
  output logic         pair_half,
  output logic         vector_ready,

  output logic         framing_error
);

  localparam int COPY_BITS = $clog2(ACT_COPY_CYCLE);

  logic [255:0]         slot_data [2];
  logic [1:0]           held;
  logic [1:0]           held_next;
  logic                 ready_q;
  logic                 accept;
  logic [4:0]           beat_index;
  logic [3:0]           pair_index;
  logic                 vector_sent;
  logic [COPY_BITS-1:0] copy_wait;

  // Even beat in entry 0, odd beat in entry 1
  // As on the weight port, the free entry is clocked whenever ready is high.
  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic         slot_clk;
    logic [255:0] data_q;

    wdu_clock_gate u_gate (
      .clk(clk),
      .enable(ready_q && held[0] == 1'(i)),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= act_in_data;
    end

    assign slot_data[i] = data_q;
  end

  assign act_in_ready = ready_q & port_enable;
  assign accept = act_in_valid & act_in_ready;

  // Pair to the chain
  assign chain_request = (held == 2'd2) & ~vector_sent & (copy_wait == '0);
  assign pair_data = {slot_data[1], slot_data[0]};
  assign pair_slice = pair_index[3:1];
  assign pair_half = pair_index[0];
  assign vector_ready = vector_sent;

  assign held_next = chain_grant ? 2'd0 : held + {1'b0, accept};

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      held <= held_next;
      ready_q <= held_next != 2'd2;
    end
  end

  // Framing check on the port beat count
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_index <= 5'd0;
      framing_error <= 1'b0;
    end else begin
      beat_index <= beat_index + {4'd0, accept};
      framing_error <= accept & (act_in_last != (beat_index == 5'd31));
    end
  end

  // Vector gating
  // The copy in slice 0 happens ACT_COPY_CYCLE cycles after the command
  // reaches it, which is one cycle after pass_start, and a pair chosen in a
  // cycle lands in slice 0 two cycles later.
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_index <= 4'd0;
      vector_sent <= 1'b0;
      copy_wait <= '0;
    end else begin
      if (chain_grant) begin
        pair_index <= pair_index + 4'd1;
      end
      if (pass_start) begin
        vector_sent <= 1'b0;
        copy_wait <= COPY_BITS'(ACT_COPY_CYCLE - 1);
      end else begin
        if (chain_grant && pair_index == 4'd15) begin
          vector_sent <= 1'b1;
        end
        if (copy_wait != '0) begin
          copy_wait <= copy_wait - 1'b1;
        end
      end
    end
  end

endmodule
