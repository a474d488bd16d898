// Weight port buffer and the release rules at its head
//
// Beats are taken into a two-entry buffer and leave it in order, each once the
// bank named by the beat allows it. Payload, header and scale beats pass the
// chain output register when the sequencer grants it, which puts payload and
// header beats on the chain and hands scale beats to the result unit. Commit
// beats go straight to the sequencer.
module wdu_weight_ingress
  import wdu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         port_enable,
  input  logic         scan_en,

  // Port
  input  logic         wgt_in_valid,
  output logic         wgt_in_ready,
  input  logic [511:0] wgt_in_data,
  input  logic [1:0]   wgt_in_kind,
  input  logic [2:0]   wgt_in_slice,
  input  logic [7:0]   wgt_in_addr,
  input  logic         wgt_in_bank,

  // Bank and chain state
  input  logic [3:0]   bank_state,
  input  logic [1:0]   scale_busy,
  input  logic         chain_valid,
  input  logic [1:0]   chain_kind,
  input  logic [2:0]   chain_count,

  // Chain output register
  output logic         chain_request,
  output logic         chain_beat,
  input  logic         chain_grant,
  output logic [1:0]   head_kind,
  output logic [2:0]   head_slice,
  output logic [7:0]   head_addr,
  output logic         head_bank,
  output logic [511:0] head_data,

  // Commit to the sequencer
  output logic         commit_valid,
  output logic         commit_bank,
  output logic [3:0]   commit_batch,

  // Scale beat to the result unit, data from the chain output register
  output logic         scale_write,
  output logic         scale_bank,
  output logic         scale_half
);

  logic [511:0] slot_data [2];
  logic [1:0]   slot_kind [2];
  logic [2:0]   slot_slice [2];
  logic [7:0]   slot_addr [2];
  logic         slot_bank [2];

  logic [1:0] held;
  logic [1:0] held_next;
  logic       write_slot;
  logic       read_slot;
  logic       read_next;
  logic       ready_q;
  logic       accept;
  logic       head_valid;
  logic [1:0] head_bank_state;
  logic       bank_free;
  logic       same_slice;
  logic       scale_request;
  logic       leave;

  // Buffer entries
  // The free entry is clocked in every cycle that ready is high, valid or not,
  // so its clock gate is enabled from flops and not from wgt_in_valid.
  for (genvar i = 0; i < 2; i++) begin : g_slot
    logic         slot_clk;
    logic [511:0] data_q;
    logic [1:0]   kind_q;
    logic [2:0]   slice_q;
    logic [7:0]   addr_q;
    logic         bank_q;

    wdu_clock_gate u_gate (
      .clk(clk),
      .enable(ready_q && write_slot == 1'(i)),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= wgt_in_data;
      kind_q <= wgt_in_kind;
      slice_q <= wgt_in_slice;
      addr_q <= wgt_in_addr;
      bank_q <= wgt_in_bank;
    end

    assign slot_data[i] = data_q;
    assign slot_kind[i] = kind_q;
    assign slot_slice[i] = slice_q;
    assign slot_addr[i] = addr_q;
    assign slot_bank[i] = bank_q;
  end

  assign wgt_in_ready = ready_q & port_enable;
  assign accept = wgt_in_valid & wgt_in_ready;

  // Head of the buffer
  assign head_valid = held != 2'd0;
  assign head_kind = slot_kind[read_slot];
  assign head_slice = slot_slice[read_slot];
  assign head_addr = slot_addr[read_slot];
  assign head_bank = slot_bank[read_slot];

  // Head data is zero unless granted, so the chain register needs no mux for it.
  // Every 64 data bits take the head from their own copy of read_slot, because
  // one flop cannot drive 512 selects along the whole column. The keep
  // attribute stops synthesis from merging the equal copies.
  for (genvar g = 0; g < 8; g++) begin : g_data
    logic read_copy;
    logic take_first;
    logic take_second;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        read_copy <= 1'b0;
      end else begin
        read_copy <= read_next;
      end
    end

    assign take_first = chain_grant & ~read_copy;
    assign take_second = chain_grant & read_copy;
    assign head_data[64*g +: 64] = ({64{take_first}} & slot_data[0][64*g +: 64])
                                 | ({64{take_second}} & slot_data[1][64*g +: 64]);
  end

  // Release rules
  assign head_bank_state = head_bank ? bank_state[3:2] : bank_state[1:0];
  assign bank_free = head_bank_state == 2'd0;
  assign same_slice = chain_valid & (chain_kind == BEAT_PAYLOAD) & (chain_count == head_slice);

  always_comb begin
    chain_beat = 1'b0;
    scale_request = 1'b0;
    commit_valid = 1'b0;
    if (head_valid && bank_free) begin
      case (head_kind)
        WGT_PAYLOAD: chain_beat = ~same_slice;
        WGT_HEADER: chain_beat = 1'b1;
        WGT_SCALE: scale_request = ~scale_busy[head_bank];
        WGT_COMMIT: commit_valid = 1'b1;
      endcase
    end
  end

  assign chain_request = chain_beat | scale_request;

  assign commit_bank = head_bank;
  assign commit_batch = slot_data[read_slot][3:0];

  // Scale write, one cycle after the grant
  // The bank of a granted scale beat is free, so no pass can start on it and
  // make its scale set busy before the write.
  always_ff @(posedge clk) begin
    if (rst) begin
      scale_write <= 1'b0;
    end else begin
      scale_write <= chain_grant & scale_request;
    end
    scale_bank <= head_bank;
    scale_half <= head_addr[0];
  end

  // Occupancy and ready
  assign leave = chain_grant | commit_valid;
  assign held_next = held + {1'b0, accept} - {1'b0, leave};
  assign read_next = read_slot ^ leave;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 2'd0;
      write_slot <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      held <= held_next;
      write_slot <= write_slot ^ accept;
      ready_q <= held_next != 2'd2;
    end
  end

  // The read slot is kept like its copies in g_data. Synthesis would
  // otherwise fold it into one of them, and the netlist would lose a register
  // that the RTL comparison pairs by name.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= 1'b0;
    end else begin
      read_slot <= read_next;
    end
  end

endmodule
