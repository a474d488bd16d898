// Self-checking testbench of one decode slice on the chain, with the model's per-slice sums
`timescale 1ns/1ps

module wdu_slice_tb;
  import wdu_pkg::*;

  localparam int TILES = 11;
  localparam int BEAT_STRIDE = 1536;
  localparam int VECTOR_STRIDE = 16 * 32;
  localparam int PSUM_STRIDE = 16 * 64 * 8;
  localparam int SLOTS = 4096;
  localparam int OBSERVED = SLOTS + 64;
  localparam int MAX_ERRORS = 20;
  localparam int WRITE_GAP = 3;

  realtime period = 1.0;
  logic core_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    forever #(period / 2.0) core_clk = ~core_clk;
  end

  typedef struct packed {
    logic         rst;
    logic         valid;
    logic [1:0]   kind;
    logic [2:0]   count;
    logic         bank;
    logic [7:0]   addr;
    logic [511:0] data;
  } beat_t;

  // Chain ports
  beat_t        drive = '0;
  logic         psum_valid_in = 1'b0;
  logic         psum_error_in = 1'b0;
  logic [31:0]  psum_in = '0;
  logic         chain_out_rst;
  logic         chain_out_valid;
  logic [1:0]   chain_out_kind;
  logic [2:0]   chain_out_count;
  logic         chain_out_bank;
  logic [7:0]   chain_out_addr;
  logic [511:0] chain_out_data;
  logic         chain_out_psum_valid;
  logic         chain_out_psum_error;
  logic [31:0]  chain_out_psum;
  logic [3:0]   scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  wdu_slice dut (
    .core_clk            (core_clk),
    .chain_in_rst        (drive.rst),
    .chain_in_valid      (drive.valid),
    .chain_in_kind       (drive.kind),
    .chain_in_count      (drive.count),
    .chain_in_bank       (drive.bank),
    .chain_in_addr       (drive.addr),
    .chain_in_data       (drive.data),
    .chain_in_psum_valid (psum_valid_in),
    .chain_in_psum_error (psum_error_in),
    .chain_in_psum       (psum_in),
    .chain_out_rst       (chain_out_rst),
    .chain_out_valid     (chain_out_valid),
    .chain_out_kind      (chain_out_kind),
    .chain_out_count     (chain_out_count),
    .chain_out_bank      (chain_out_bank),
    .chain_out_addr      (chain_out_addr),
    .chain_out_data      (chain_out_data),
    .chain_out_psum_valid(chain_out_psum_valid),
    .chain_out_psum_error(chain_out_psum_error),
    .chain_out_psum      (chain_out_psum),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (4'b0),
    .scan_out            (scan_out)
  );

  // Cases from the reference model
  logic [527:0] weight_beats [TILES * BEAT_STRIDE];
  logic [255:0] vectors [TILES * VECTOR_STRIDE];
  logic [33:0]  psums [TILES * PSUM_STRIDE];
  logic [15:0]  meta [TILES * 32];

  task automatic load_tile(int tile);
    $readmemh($sformatf("tests/cases/tile%02d.meta.hex", tile), meta, tile * 32);
    $readmemh($sformatf("tests/cases/tile%02d.wgt.hex", tile), weight_beats, tile * BEAT_STRIDE);
    $readmemh($sformatf("tests/cases/tile%02d.act.hex", tile), vectors, tile * VECTOR_STRIDE);
    $readmemh($sformatf("tests/cases/tile%02d.psum.hex", tile), psums, tile * PSUM_STRIDE);
  endtask

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR at %0t ns: %s", $realtime, text);
  endfunction

  // Every functional run keeps the test controls low, as mission mode does
  always @(posedge core_clk)
    if (scan_en !== 1'b0 || test_mode !== 1'b0)
      fail($sformatf("scan_en %b and test_mode %b must be low in a functional run", scan_en, test_mode));

  initial begin
    #(20.0 * SLOTS * period);
    $display("ERROR: watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  // Cycle plan: what goes into the slice in every cycle, and what must come out
  beat_t       slot_beat [SLOTS];
  logic        slot_psum_valid [SLOTS];
  logic        slot_psum_error [SLOTS];
  logic [31:0] slot_psum [SLOTS];
  logic        slot_taken [SLOTS];
  logic        row_expected [OBSERVED];
  logic        row_error [OBSERVED];
  logic [31:0] row_sum [OBSERVED];
  logic        row_free [OBSERVED];
  int          rows_planned = 0;

  function automatic beat_t idle_beat();
    beat_t beat;
    beat = '0;
    beat.kind = 2'($urandom);
    beat.count = 3'($urandom);
    beat.addr = 8'($urandom);
    beat.data = {16{$urandom}};
    return beat;
  endfunction

  function automatic void clear_plan();
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_beat[slot] = idle_beat();
      slot_psum_valid[slot] = 1'b0;
      slot_psum_error[slot] = 1'($urandom);
      slot_psum[slot] = $urandom;
      slot_taken[slot] = 1'b0;
    end
    for (int edge_index = 0; edge_index < OBSERVED; edge_index++) begin
      row_expected[edge_index] = 1'b0;
      row_error[edge_index] = 1'b0;
      row_sum[edge_index] = '0;
      row_free[edge_index] = 1'b0;
    end
  endfunction

  function automatic logic is_own_payload(int slot);
    return slot >= 0 && slot < SLOTS && slot_taken[slot] && slot_beat[slot].valid && slot_beat[slot].kind == BEAT_PAYLOAD
           && slot_beat[slot].count == 0;
  endfunction

  function automatic void place(int slot, beat_t beat);
    if (slot_taken[slot])
      fail($sformatf("plan: slot %0d used twice", slot));
    slot_beat[slot] = beat;
    slot_taken[slot] = 1'b1;
  endfunction

  // First free slot at or after a cycle; a payload beat for this slice keeps a cycle from the next one
  function automatic int free_slot(int from, logic own_payload);
    for (int slot = from; slot < SLOTS; slot++)
      if (!slot_taken[slot] && !(own_payload && (is_own_payload(slot - 1) || is_own_payload(slot + 1))))
        return slot;
    fail("plan: out of slots");
    return SLOTS - 1;
  endfunction

  function automatic beat_t make_beat(logic [1:0] kind, int count, int bank, int addr, logic [511:0] data);
    beat_t beat;
    beat.rst = 1'b0;
    beat.valid = 1'b1;
    beat.kind = kind;
    beat.count = 3'(count);
    beat.bank = 1'(bank);
    beat.addr = 8'(addr);
    beat.data = data;
    return beat;
  endfunction

  // Write one slice's part of a tile into a bank; returns the last slot used
  function automatic int write_tile(int tile, int slice_index, int bank, int from);
    int slot = from;
    int last = from;
    int headers [$];
    int payloads [$];
    logic [527:0] line;
    for (int beat = 0; beat < int'(meta[tile * 32]); beat++) begin
      line = weight_beats[tile * BEAT_STRIDE + beat];
      if (line[525:524] == 2'd1)
        headers.push_back(beat);
      else if (line[525:524] == 2'd0 && int'(line[522:520]) == slice_index)
        payloads.push_back(beat);
    end
    while (headers.size() > 0 || payloads.size() > 0) begin
      if (payloads.size() > 0) begin
        line = weight_beats[tile * BEAT_STRIDE + payloads.pop_front()];
        slot = free_slot(from, 1'b1);
        place(slot, make_beat(BEAT_PAYLOAD, 0, bank, int'(line[519:512]), line[511:0]));
        last = slot > last ? slot : last;
      end
      if (headers.size() > 0) begin
        line = weight_beats[tile * BEAT_STRIDE + headers.pop_front()];
        slot = free_slot(from, 1'b0);
        // This slice's word goes to bits 63:0, as the slices ahead of it would have rotated it
        place(slot, make_beat(BEAT_HEADER, $urandom_range(7), bank, int'(line[519:512]),
                              (line[511:0] >> (64 * slice_index)) | (line[511:0] << (512 - 64 * slice_index))));
        last = slot > last ? slot : last;
      end
    end
    return last;
  endfunction

  function automatic logic [511:0] vector_half(int tile, int vector, int slice_index, int half);
    int base = tile * VECTOR_STRIDE + vector * 32 + 4 * slice_index + 2 * half;
    return {vectors[base + 1], vectors[base]};
  endfunction

  function automatic void send_half(int tile, int vector, int slice_index, int half, int slot);
    place(slot, make_beat(BEAT_ACTIVATION, 0, $urandom_range(1), half, vector_half(tile, vector, slice_index, half)));
  endfunction

  // A pass command and the row sums around it. Without incoming sums the slice adds 0 and its own flag only.
  function automatic void plan_pass(int command, int bank, int tile, int vector, int slice_index, logic incoming);
    int feed;
    int leave;
    logic [33:0] here;
    logic [33:0] ahead;
    place(command, make_beat(BEAT_COMMAND, 0, bank, $urandom_range(255), {16{$urandom}}));
    for (int row = 0; row < 64; row++) begin
      feed = command + ROW_DELAY + ROW_CYCLES * row - 1;
      leave = command + ROW_DELAY + ROW_CYCLES * row + 2;
      here = psums[tile * PSUM_STRIDE + (vector * 64 + row) * 8 + slice_index];
      ahead = slice_index > 0 ? psums[tile * PSUM_STRIDE + (vector * 64 + row) * 8 + slice_index - 1] : '0;
      if (incoming && slice_index > 0) begin
        slot_psum_valid[feed] = 1'b1;
        slot_psum_error[feed] = ahead[32];
        slot_psum[feed] = ahead[31:0];
        row_sum[leave] = here[31:0];
        row_error[leave] = here[32];
      end else begin
        slot_psum_valid[feed] = 1'b0;
        row_sum[leave] = here[31:0] - ahead[31:0];
        row_error[leave] = here[33];
      end
      row_expected[leave] = 1'b1;
      rows_planned++;
    end
  endfunction

  // Beats for other slices, and idle slots, in what is left
  function automatic void fill_traffic(int from, int to, int percent);
    for (int slot = from; slot < to; slot++)
      if (!slot_taken[slot] && $urandom_range(99) < percent)
        place(slot, make_beat($urandom_range(1) ? BEAT_PAYLOAD : BEAT_ACTIVATION, $urandom_range(1, 7), $urandom_range(1),
                              $urandom_range(255), {16{$urandom}}));
  endfunction

  function automatic void reset_slots(int from, int count);
    for (int slot = from; slot < from + count; slot++) begin
      slot_beat[slot].rst = 1'b1;
      slot_beat[slot].valid = 1'b0;
      slot_taken[slot] = 1'b1;
    end
  endfunction

  // Playback and checks
  int cycle = 0;
  logic running = 1'b0;
  int rows_seen = 0;
  int forwarded = 0;

  always @(posedge core_clk) begin
    if (running && cycle < SLOTS) begin
      drive <= slot_beat[cycle];
      psum_valid_in <= slot_psum_valid[cycle];
      psum_error_in <= slot_psum_error[cycle];
      psum_in <= slot_psum[cycle];
    end else begin
      drive <= '0;
      psum_valid_in <= 1'b0;
    end
    if (running)
      cycle <= cycle + 1;
  end

  function automatic beat_t forward_of(beat_t beat);
    beat_t out;
    out = beat;
    if (beat.kind == BEAT_HEADER)
      out.data = {beat.data[63:0], beat.data[511:64]};
    else if (beat.kind != BEAT_COMMAND)
      out.count = beat.count - 3'd1;
    return out;
  endfunction

  // Output fields of the previous cycle
  logic [1:0]   last_kind;
  logic [2:0]   last_count;
  logic         last_bank;
  logic [7:0]   last_addr;
  logic [511:0] last_data;
  logic         last_psum_error;
  logic [31:0]  last_psum;
  int           quiet = 0;

  always @(posedge core_clk) begin
    last_kind <= chain_out_kind;
    last_count <= chain_out_count;
    last_bank <= chain_out_bank;
    last_addr <= chain_out_addr;
    last_data <= chain_out_data;
    last_psum_error <= chain_out_psum_error;
    last_psum <= chain_out_psum;
  end

  always @(posedge core_clk) begin
    automatic beat_t sent;
    automatic beat_t expected;
    if (running && cycle >= 3 && cycle < OBSERVED) begin
      sent = cycle - 3 < SLOTS ? slot_beat[cycle - 3] : '0;

      // Quiet hop wires, judged once the reset has acted
      if (cycle >= 4 && chain_out_valid === 1'b0) begin
        if (chain_out_kind !== last_kind || chain_out_count !== last_count || chain_out_bank !== last_bank
            || chain_out_addr !== last_addr || chain_out_data !== last_data)
          fail("beat fields changed while chain_out_valid was 0");
        else
          quiet++;
      end
      if (cycle >= 4 && chain_out_psum_valid === 1'b0 && (chain_out_psum !== last_psum || chain_out_psum_error !== last_psum_error))
        fail($sformatf("chain_out_psum %h error %b changed from %h error %b while chain_out_psum_valid was 0",
                       chain_out_psum, chain_out_psum_error, last_psum, last_psum_error));

      // Reset and beat forwarding
      if (chain_out_rst !== sent.rst)
        fail($sformatf("chain_out_rst %b, expected %b", chain_out_rst, sent.rst));
      if (chain_out_rst === 1'b1 && (chain_out_valid !== 1'b0 || chain_out_psum_valid !== 1'b0))
        fail("beat or row sum out of a slice in reset");
      if (sent.valid && !(sent.count == 0 && (sent.kind == BEAT_PAYLOAD || sent.kind == BEAT_ACTIVATION))) begin
        expected = forward_of(sent);
        if (chain_out_valid !== 1'b1 || chain_out_kind !== expected.kind || chain_out_bank !== expected.bank
            || chain_out_addr !== expected.addr || chain_out_data !== expected.data
            || (sent.kind != BEAT_HEADER && chain_out_count !== expected.count))
          fail($sformatf("slot %0d kind %0d count %0d not forwarded as expected (out valid %b kind %0d count %0d addr %h data %h...)",
                         cycle - 3, sent.kind, sent.count, chain_out_valid, chain_out_kind, chain_out_count, chain_out_addr,
                         chain_out_data[511:448]));
        else
          forwarded++;
      end else if (chain_out_valid !== 1'b0) begin
        fail($sformatf("slot %0d: chain_out_valid %b where no beat goes on", cycle - 3, chain_out_valid));
      end

      // Row sums
      if (!row_free[cycle]) begin
        if (chain_out_psum_valid !== row_expected[cycle])
          fail($sformatf("chain_out_psum_valid %b, expected %b", chain_out_psum_valid, row_expected[cycle]));
        else if (row_expected[cycle] && (chain_out_psum !== row_sum[cycle] || chain_out_psum_error !== row_error[cycle]))
          fail($sformatf("row sum %h error %b, expected %h error %b", chain_out_psum, chain_out_psum_error,
                         row_sum[cycle], row_error[cycle]));
        else if (row_expected[cycle])
          rows_seen++;
      end
    end
  end

  // Plans

  int ready_slot;

  task automatic plan_workload();
    int last;
    int commands [5];
    int start;
    load_tile(0);
    load_tile(1);
    reset_slots(0, 24);

    // Tile A (tile 0, slice 3) in bank 0, tile B (tile 1, slice 6) in bank 1
    last = write_tile(0, 3, 0, 24);
    send_half(0, 0, 3, 0, free_slot(last + 1, 0));
    send_half(0, 0, 3, 1, free_slot(last + 1, 0));
    commands[0] = free_slot(last + WRITE_GAP + 2, 0);
    for (int index = 1; index < 4; index++)
      commands[index] = commands[0] + PASS_CYCLES * index;
    commands[4] = commands[3] + PASS_CYCLES;
    plan_pass(commands[0], 0, 0, 0, 3, 1'b1);
    plan_pass(commands[1], 0, 0, 1, 3, 1'b0);
    plan_pass(commands[2], 1, 1, 0, 6, 1'b1);
    plan_pass(commands[3], 1, 1, 1, 6, 1'b1);
    plan_pass(commands[4], 0, 0, 2, 7, 1'b1);

    // Vectors: pass 1 at the earliest and latest cycles, the others at the earliest
    send_half(0, 1, 3, 0, commands[0] + ACT_COPY_CYCLE + 1);
    send_half(0, 1, 3, 1, commands[1] + ACT_COPY_CYCLE);
    send_half(1, 0, 6, 0, commands[1] + ACT_COPY_CYCLE + 1);
    send_half(1, 0, 6, 1, commands[1] + ACT_COPY_CYCLE + 2);
    send_half(1, 1, 6, 1, commands[2] + ACT_COPY_CYCLE + 1);
    send_half(1, 1, 6, 0, commands[2] + ACT_COPY_CYCLE + 2);
    send_half(0, 2, 7, 0, commands[3] + ACT_COPY_CYCLE + 1);
    send_half(0, 2, 7, 1, commands[3] + ACT_COPY_CYCLE + 2);

    // Bank 1 filled during the first passes, bank 0 refilled from the first cycle the rule allows
    last = write_tile(1, 6, 1, commands[0] + 1);
    if (last + WRITE_GAP >= commands[2])
      fail("plan: tile B not written before its pass");
    start = commands[1] + BANK_FREE_CYCLE;
    last = write_tile(0, 7, 0, start);
    if (!slot_taken[start] || slot_beat[start].bank != 1'b0)
      $display("note: first refill beat of bank 0 at slot %0d, rule allows %0d", start, commands[1] + BANK_FREE_CYCLE);
    if (last + WRITE_GAP >= commands[4])
      fail("plan: tile C not written before its pass");
    fill_traffic(10, commands[4] + PASS_CYCLES, 40);
  endtask

  task automatic plan_bad_width();
    int last;
    int commands [4];
    load_tile(5);
    load_tile(0);
    reset_slots(0, 24);

    // Slice 5 of the faulty tile twice in bank 1, then slice 2 of it in bank 0, then a clean tile in bank 1
    last = write_tile(5, 5, 1, 24);
    send_half(5, 0, 5, 0, free_slot(last + 1, 0));
    send_half(5, 0, 5, 1, free_slot(last + 1, 0));
    commands[0] = free_slot(last + WRITE_GAP + 2, 0);
    for (int index = 1; index < 4; index++)
      commands[index] = commands[0] + PASS_CYCLES * index;
    plan_pass(commands[0], 1, 5, 0, 5, 1'b1);
    plan_pass(commands[1], 1, 5, 1, 5, 1'b0);
    plan_pass(commands[2], 0, 5, 0, 2, 1'b1);
    plan_pass(commands[3], 1, 0, 3, 2, 1'b1);
    send_half(5, 1, 5, 0, commands[0] + ACT_COPY_CYCLE + 1);
    send_half(5, 1, 5, 1, commands[0] + ACT_COPY_CYCLE + 2);
    send_half(5, 0, 2, 0, commands[1] + ACT_COPY_CYCLE + 1);
    send_half(5, 0, 2, 1, commands[1] + ACT_COPY_CYCLE + 2);
    send_half(0, 3, 2, 0, commands[2] + ACT_COPY_CYCLE + 1);
    send_half(0, 3, 2, 1, commands[2] + ACT_COPY_CYCLE + 2);
    last = write_tile(5, 2, 0, commands[0] + 1);
    if (last + WRITE_GAP >= commands[2])
      fail("plan: second tile not written before its pass");
    last = write_tile(0, 2, 1, commands[1] + BANK_FREE_CYCLE);
    if (last + WRITE_GAP >= commands[3])
      fail("plan: third tile not written before its pass");
    fill_traffic(10, commands[3] + PASS_CYCLES, 30);
  endtask

  task automatic plan_reset();
    int last;
    int command;
    int cut;
    int fresh;
    load_tile(0);
    load_tile(1);
    reset_slots(0, 24);
    last = write_tile(0, 4, 0, 24);
    send_half(0, 0, 4, 0, free_slot(last + 1, 0));
    send_half(0, 0, 4, 1, free_slot(last + 1, 0));
    command = free_slot(last + WRITE_GAP + 2, 0);
    plan_pass(command, 0, 0, 0, 4, 1'b1);

    // Reset in mid-pass, with beats in flight, then a fresh tile and pass
    cut = command + 200;
    fill_traffic(10, cut, 50);
    for (int edge_index = cut; edge_index < OBSERVED; edge_index++)
      if (row_expected[edge_index]) begin
        row_expected[edge_index] = 1'b0;
        rows_planned--;
      end
    for (int edge_index = cut; edge_index < cut + 4; edge_index++)
      row_free[edge_index] = 1'b1;
    for (int slot = cut; slot < cut + 6; slot++)
      if (slot_taken[slot])
        fail("plan: reset slot already used");
    reset_slots(cut, 6);
    fresh = cut + 6;
    last = write_tile(1, 2, 0, fresh);
    send_half(1, 2, 2, 0, free_slot(last + 1, 0));
    send_half(1, 2, 2, 1, free_slot(last + 1, 0));
    command = free_slot(last + WRITE_GAP + 2, 0);
    plan_pass(command, 0, 1, 2, 2, 1'b1);
    fill_traffic(fresh, command + PASS_CYCLES, 30);
  endtask

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, LANES %0d, ROW_DELAY %0d, ACT_COPY_CYCLE %0d, BANK_FREE_CYCLE %0d, PASS_CYCLES %0d",
             test_name, LANES, ROW_DELAY, ACT_COPY_CYCLE, BANK_FREE_CYCLE, PASS_CYCLES);
    clear_plan();
    case (test_name)
      "workload":  plan_workload();
      "bad_width": plan_bad_width();
      "reset":     plan_reset();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    @(negedge core_clk);
    running = 1'b1;
    wait (cycle == OBSERVED);
    @(negedge core_clk);
    if (rows_seen != rows_planned)
      fail($sformatf("%0d of %0d row sums seen", rows_seen, rows_planned));
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d row sums, %0d forwarded beats and %0d idle cycles checked", test_name, rows_seen, forwarded, quiet);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
