// Self-checking testbench of the Kericho-WDU front end against the reference model's cases
`timescale 1ns/1ps

module kericho_wdu_tb;
  import wdu_pkg::*;

  localparam int TILES = 11;
  localparam int BEAT_STRIDE = 1536;
  localparam int VECTOR_STRIDE = 16 * 32;
  localparam int RESULT_STRIDE = 16 * 8;
  localparam int META_STRIDE = 32;
  localparam int MAX_ENTRIES = 16;
  localparam int MAX_ERRORS = 20;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime WATCHDOG_NS = 400000.0;

  // Clocks and resets
  realtime core_period = 1.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts off the core edges to keep the two domains apart
  initial begin
    #(0.37);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Ports
  logic         wgt_in_valid = 1'b0;
  logic         wgt_in_ready;
  logic [511:0] wgt_in_data = '0;
  logic [1:0]   wgt_in_kind = '0;
  logic [2:0]   wgt_in_slice = '0;
  logic [7:0]   wgt_in_addr = '0;
  logic         wgt_in_bank = 1'b0;
  logic         act_in_valid = 1'b0;
  logic         act_in_ready;
  logic [255:0] act_in_data = '0;
  logic         act_in_last = 1'b0;
  logic         res_out_valid;
  logic         res_out_ready = 1'b0;
  logic [127:0] res_out_data;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_ready;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic         ring_out_ready = 1'b1;
  logic [47:0]  ring_out_data;
  logic [4:0]   scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;

  kericho_wdu dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .wgt_in_valid (wgt_in_valid),
    .wgt_in_ready (wgt_in_ready),
    .wgt_in_data  (wgt_in_data),
    .wgt_in_kind  (wgt_in_kind),
    .wgt_in_slice (wgt_in_slice),
    .wgt_in_addr  (wgt_in_addr),
    .wgt_in_bank  (wgt_in_bank),
    .act_in_valid (act_in_valid),
    .act_in_ready (act_in_ready),
    .act_in_data  (act_in_data),
    .act_in_last  (act_in_last),
    .res_out_valid(res_out_valid),
    .res_out_ready(res_out_ready),
    .res_out_data (res_out_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (5'b0),
    .scan_out     (scan_out)
  );

  // Cases from the reference model
  logic [527:0] weight_beats [TILES * BEAT_STRIDE];
  logic [255:0] vectors [TILES * VECTOR_STRIDE];
  logic [127:0] results [TILES * RESULT_STRIDE];
  logic [15:0]  meta [TILES * META_STRIDE];

  function automatic int beat_count(int tile);
    return int'(meta[tile * META_STRIDE]);
  endfunction

  function automatic int batch_of(int tile);
    return int'(meta[tile * META_STRIDE + 1]);
  endfunction

  function automatic int flagged_rows(int tile);
    return int'(meta[tile * META_STRIDE + 2]);
  endfunction

  initial begin
    for (int tile = 0; tile < TILES; tile++) begin
      $readmemh($sformatf("tests/cases/tile%02d.meta.hex", tile), meta, tile * META_STRIDE);
      $readmemh($sformatf("tests/cases/tile%02d.wgt.hex", tile), weight_beats, tile * BEAT_STRIDE);
      $readmemh($sformatf("tests/cases/tile%02d.act.hex", tile), vectors, tile * VECTOR_STRIDE);
      $readmemh($sformatf("tests/cases/tile%02d.res.hex", tile), results, tile * RESULT_STRIDE);
    end
  end

  // Error reporting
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
    #(WATCHDOG_NS);
    $display("ERROR: watchdog expired at %0t ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // Core cycle count
  longint cycle = 0;
  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Schedule: tiles in commit order, each with its bank
  int schedule_tile [MAX_ENTRIES];
  int schedule_bank [MAX_ENTRIES];
  logic schedule_scales_first [MAX_ENTRIES];
  int schedule_length = 0;

  function automatic void plan(int tile, int bank, logic scales_first = 1'b0);
    schedule_tile[schedule_length] = tile;
    schedule_bank[schedule_length] = bank;
    schedule_scales_first[schedule_length] = scales_first;
    schedule_length++;
  endfunction

  // The two scale beats sit just ahead of the commit beat in every case file
  function automatic int stream_index(int entry, int beat);
    int count = beat_count(schedule_tile[entry]);
    if (!schedule_scales_first[entry] || beat == count - 1)
      return beat;
    if (beat < 2)
      return count - 3 + beat;
    return beat - 2;
  endfunction

  function automatic int planned_passes();
    int total = 0;
    for (int entry = 0; entry < schedule_length; entry++)
      total += batch_of(schedule_tile[entry]);
    return total;
  endfunction

  // Set for one cycle to start the producers and the checker again on a new schedule
  logic traffic_restart = 1'b0;

  // Weight producer
  logic weight_run = 1'b0;
  int   weight_idle_percent = 0;
  int   weight_entry = 0;
  int   weight_beat = 0;
  longint weight_last_cycle = 0;

  always @(posedge core_clk) begin
    automatic int entry = weight_entry;
    automatic int beat = weight_beat;
    automatic logic [527:0] line;

    if (traffic_restart) begin
      entry = 0;
      beat = 0;
    end else if (wgt_in_valid && wgt_in_ready) begin
      weight_last_cycle <= cycle;
      beat++;
      if (beat == beat_count(schedule_tile[entry])) begin
        beat = 0;
        entry++;
      end
    end
    weight_entry <= entry;
    weight_beat <= beat;

    if (wgt_in_valid && !wgt_in_ready && !traffic_restart) begin
      wgt_in_valid <= 1'b1;
    end else if (weight_run && entry < schedule_length && $urandom_range(99) >= weight_idle_percent) begin
      line = weight_beats[schedule_tile[entry] * BEAT_STRIDE + stream_index(entry, beat)];
      wgt_in_valid <= 1'b1;
      wgt_in_kind <= line[525:524];
      wgt_in_slice <= line[522:520];
      wgt_in_addr <= line[519:512];
      wgt_in_data <= line[511:0];
      wgt_in_bank <= 1'(schedule_bank[entry]);
    end else begin
      wgt_in_valid <= 1'b0;
    end
  end

  // Activation producer
  logic act_run = 1'b0;
  int   act_idle_percent = 0;
  int   act_vectors_allowed = 1 << 30;
  int   act_bad_last_vector = -1;
  int   act_entry = 0;
  int   act_vector = 0;
  int   act_beat = 0;
  int   act_vectors_sent = 0;
  longint act_last_cycle = 0;

  always @(posedge core_clk) begin
    automatic int entry = act_entry;
    automatic int vector = act_vector;
    automatic int beat = act_beat;
    automatic int sent = act_vectors_sent;

    if (traffic_restart) begin
      entry = 0;
      vector = 0;
      beat = 0;
      sent = 0;
    end else if (act_in_valid && act_in_ready) begin
      act_last_cycle <= cycle;
      beat++;
      if (beat == 32) begin
        beat = 0;
        vector++;
        sent++;
        if (vector == batch_of(schedule_tile[entry])) begin
          vector = 0;
          entry++;
        end
      end
    end
    act_entry <= entry;
    act_vector <= vector;
    act_beat <= beat;
    act_vectors_sent <= sent;

    if (act_in_valid && !act_in_ready && !traffic_restart) begin
      act_in_valid <= 1'b1;
    end else if (act_run && entry < schedule_length && sent < act_vectors_allowed && $urandom_range(99) >= act_idle_percent) begin
      act_in_valid <= 1'b1;
      act_in_data <= vectors[schedule_tile[entry] * VECTOR_STRIDE + vector * 32 + beat];
      // A framing error on one vector: last marked on beat 5 instead of 31
      if (sent == act_bad_last_vector)
        act_in_last <= (beat == 5);
      else
        act_in_last <= (beat == 31);
    end else begin
      act_in_valid <= 1'b0;
    end
  end

  // Result consumer and checker
  int     ready_percent = 100;
  logic   ready_hold_low = 1'b0;
  logic   ready_hold_high = 1'b0;
  logic   check_results = 1'b1;
  int     result_entry = 0;
  int     result_pass = 0;
  int     result_beat = 0;
  int     results_seen = 0;
  int     results_checked = 0;
  longint tile_done_cycle [MAX_ENTRIES];
  longint result_last_cycle = 0;
  logic   result_was_waiting = 1'b0;
  logic [127:0] result_waiting_data;

  always @(posedge core_clk) begin
    if (ready_hold_high) begin
      res_out_ready <= 1'b1;
    end else if (!rst_n) begin
      res_out_ready <= 1'b0;
    end else begin
      res_out_ready <= !ready_hold_low && ($urandom_range(99) < ready_percent);
    end
  end

  function automatic string row_differences(logic [127:0] expected, logic [127:0] seen);
    string text = "";
    for (int row = 0; row < 8; row++)
      if (expected[16 * row +: 16] !== seen[16 * row +: 16])
        text = {text, $sformatf(" row %0d expected %04h seen %04h;", row, expected[16 * row +: 16], seen[16 * row +: 16])};
    return text;
  endfunction

  always @(posedge core_clk) begin
    automatic int tile;
    automatic logic [127:0] expected;

    // A result once offered stays offered with its data
    if (result_was_waiting && rst_n && check_results) begin
      if (!res_out_valid)
        fail("res_out_valid dropped before the beat was taken");
      else if (res_out_data !== result_waiting_data)
        fail("res_out_data changed while the beat waited");
    end
    result_was_waiting <= res_out_valid && !res_out_ready;
    result_waiting_data <= res_out_data;

    if (traffic_restart) begin
      result_entry <= 0;
      result_pass <= 0;
      result_beat <= 0;
      results_checked <= 0;
    end else if (res_out_valid && res_out_ready) begin
      results_seen <= results_seen + 1;
      result_last_cycle <= cycle;
      if (check_results) begin
        if (result_entry >= schedule_length) begin
          fail($sformatf("result beat %h beyond the %0d planned passes", res_out_data, planned_passes()));
        end else begin
          tile = schedule_tile[result_entry];
          expected = results[tile * RESULT_STRIDE + result_pass * 8 + result_beat];
          if (res_out_data !== expected)
            fail($sformatf("tile %0d (entry %0d) pass %0d beat %0d:%s", tile, result_entry, result_pass, result_beat,
                           row_differences(expected, res_out_data)));
          results_checked <= results_checked + 1;
          if (result_beat == 7) begin
            result_beat <= 0;
            if (result_pass == batch_of(tile) - 1) begin
              result_pass <= 0;
              result_entry <= result_entry + 1;
              tile_done_cycle[result_entry] <= cycle;
            end else begin
              result_pass <= result_pass + 1;
            end
          end else begin
            result_beat <= result_beat + 1;
          end
        end
      end
    end
  end

  // Core ports at each rising edge after rst_n falls
  logic reset_watch = 1'b0;
  int   reset_edge = 0;
  int   reset_closed_edge = 0;

  always @(posedge core_clk) begin
    automatic int number = reset_edge + 1;
    automatic int closed = reset_closed_edge;
    if (reset_watch) begin
      if (closed == 0 && !wgt_in_ready && !act_in_ready)
        closed = number;
      if (closed != 0) begin
        if (wgt_in_ready || act_in_ready)
          fail($sformatf("core reset edge %0d: ready open again (wgt_in_ready %b act_in_ready %b)",
                         number, wgt_in_ready, act_in_ready));
        if (res_out_valid)
          fail($sformatf("core reset edge %0d: res_out_valid 1 with both readies 0 since edge %0d", number, closed));
        if (res_out_valid && res_out_ready)
          fail($sformatf("core reset edge %0d: result beat %h taken", number, res_out_data));
      end
      reset_edge <= number;
      reset_closed_edge <= closed;
    end
  end

  task automatic restart_traffic();
    @(negedge core_clk);
    traffic_restart = 1'b1;
    @(negedge core_clk);
    traffic_restart = 1'b0;
  endtask

  // Register ring, as the neighbouring front ends
  logic [47:0] ring_sent [$];
  logic [47:0] ring_received [$];
  int  ring_out_ready_percent = 100;
  logic ring_out_was_waiting = 1'b0;
  logic [47:0] ring_out_waiting_data;
  logic ring_check_hold = 1'b1;

  always @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_ready)
      void'(ring_sent.pop_front());
    if (ring_in_valid && !ring_in_ready) begin
      ring_in_valid <= 1'b1;
    end else if (ring_sent.size() > 0) begin
      ring_in_data <= ring_sent[0];
      ring_in_valid <= 1'b1;
    end else begin
      ring_in_valid <= 1'b0;
    end
  end


  always @(posedge ring_clk) begin
    if (ring_out_was_waiting && ring_rst_n && ring_check_hold) begin
      if (!ring_out_valid)
        fail("ring_out_valid dropped before the message was taken");
      else if (ring_out_data !== ring_out_waiting_data)
        fail("ring_out_data changed while the message waited");
    end
    ring_out_was_waiting <= ring_out_valid && !ring_out_ready;
    ring_out_waiting_data <= ring_out_data;
    if (ring_out_valid && ring_out_ready)
      ring_received.push_back(ring_out_data);
    ring_out_ready <= $urandom_range(99) < ring_out_ready_percent;
  end

  function automatic logic [47:0] message(int hop, bit response, bit write, bit error, bit reserved, logic [7:0] address, logic [31:0] data);
    return {4'(hop), response, write, error, reserved, address, data};
  endfunction

  // One message in, one out, within 400 ring cycles
  task automatic ring_exchange(input logic [47:0] request, output logic [47:0] reply);
    int waited = 0;
    @(negedge ring_clk);
    ring_sent.push_back(request);
    while (ring_received.size() == 0 && waited < 400) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_received.size() == 0) begin
      fail($sformatf("no ring message came out for request %h", request));
      reply = '0;
    end else begin
      reply = ring_received.pop_front();
    end
  endtask

  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, output bit error, input bit reserved = 0);
    logic [47:0] request;
    logic [47:0] reply;
    request = message(0, 0, write, 0, reserved, address, data);
    ring_exchange(request, reply);
    if (reply[47:44] !== 4'd0 || reply[43] !== 1'b1 || reply[42] !== write || reply[40] !== reserved || reply[39:32] !== address)
      fail($sformatf("ring response %h does not match request %h", reply, request));
    if (write && reply[31:0] !== 32'd0)
      fail($sformatf("write response to %02h carries data %h", address, reply[31:0]));
    if (reply[41] && reply[31:0] !== 32'd0)
      fail($sformatf("error response to %02h carries data %h", address, reply[31:0]));
    read_data = reply[31:0];
    error = reply[41];
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    bit error;
    ring_access(0, address, 0, value, error);
    if (error || value !== expected)
      fail($sformatf("%s: read of %02h gave %h error %0d, expected %h", what, address, value, error, expected));
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] data, input bit expected_error, input string what);
    logic [31:0] value;
    bit error;
    ring_access(1, address, data, value, error);
    if (error !== expected_error)
      fail($sformatf("%s: write of %h to %02h gave error %0d, expected %0d", what, data, address, error, expected_error));
  endtask

  task automatic expect_error_read(input logic [7:0] address, input string what);
    logic [31:0] value;
    bit error;
    ring_access(0, address, 0, value, error);
    if (!error || value !== 32'd0)
      fail($sformatf("%s: read of %02h gave %h error %0d, expected an error with data 0", what, address, value, error));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    bit error;
    ring_access(0, address, 0, value, error);
    if (error)
      fail($sformatf("read of %02h answered with an error", address));
  endtask

  // Sequencing helpers
  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic reset_both();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(4);
    @(negedge core_clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // Whatever left the ring before its reset took hold is not judged
    ring_cycles(2);
    ring_received.delete();
  endtask

  task automatic wait_ports_open(string what);
    int waited = 0;
    while (!(wgt_in_ready && act_in_ready) && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("%s: ports did not open", what));
  endtask

  task automatic wait_results(int count, int limit, string what);
    int waited = 0;
    while (results_checked < count && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (results_checked < count)
      fail($sformatf("%s: %0d of %0d result beats after %0d cycles", what, results_checked, count, limit));
  endtask

  // Nothing more may come out once every planned beat has been checked
  task automatic expect_quiet(int count, string what);
    int earlier = results_seen;
    core_cycles(count);
    if (results_seen != earlier)
      fail($sformatf("%s: %0d result beats beyond the plan", what, results_seen - earlier));
  endtask

  task automatic check_counters(int passes, string what);
    expect_read(8'h12, 32'(passes), {what, ", PASS_COUNT"});
    expect_read(8'h13, 32'(8 * passes), {what, ", RESULT_COUNT"});
  endtask

  function automatic longint tile_macs(int tile);
    return longint'(batch_of(tile)) * 64 * 1024;
  endfunction

  // Rate from outside: row latency is fixed, so with free-draining results the span between the last
  // result beats of the first and last tiles equals the span from the first MAC of the second tile
  // to the last MAC of the last one.
  function automatic real macs_per_cycle();
    longint macs = 0;
    for (int entry = 1; entry < schedule_length; entry++)
      macs += tile_macs(schedule_tile[entry]);
    return real'(macs) / real'(tile_done_cycle[schedule_length - 1] - tile_done_cycle[0]);
  endfunction

  task automatic run_schedule(int limit, string what);
    int expected = 8 * planned_passes();
    weight_run = 1'b1;
    act_run = 1'b1;
    wait_results(expected, limit, what);
    expect_quiet(200, what);
  endtask

  // Runs

  task automatic test_workload();
    real rate;
    plan(0, 0);
    plan(1, 1);
    plan(2, 0);
    plan(3, 1);
    plan(4, 0);
    run_schedule(40000, "workload");
    rate = macs_per_cycle();
    $display("FIGURE macs_per_cycle %0.2f", rate);
    $display("FIGURE lanes %0d", LANES);
    if (rate < 0.99 * 64.0 * LANES)
      fail($sformatf("workload: %0.2f MACs per cycle, expected %0d", rate, 64 * LANES));
    check_counters(planned_passes(), "workload");
    expect_read(8'h14, 32'd0, "workload, ERROR_ROWS");
    expect_read(8'h11, 32'd0, "workload, STATUS");
    expect_read(8'h15, 32'd0, "workload, BANK_STATE at the end");
  endtask

  task automatic test_slice_order();
    real rate;
    plan(9, 0);
    plan(10, 1);
    plan(9, 0);
    plan(10, 1);
    run_schedule(40000, "slice_order");
    rate = macs_per_cycle();
    $display("FIGURE slice_order_macs_per_cycle %0.2f", rate);
    check_counters(planned_passes(), "slice_order");
  endtask

  task automatic test_core_reset();
    longint released;
    int open_after = -1;
    plan(0, 0);
    plan(3, 1);
    expect_write(8'h01, 32'hA5A5F00D, 0, "core_reset, SCRATCH");
    expect_write(8'h10, 32'h0, 0, "core_reset, CONTROL");
    weight_run = 1'b1;
    act_run = 1'b1;
    wait (results_seen >= 10);
    @(negedge core_clk);
    if (cycle - weight_last_cycle > 4 || cycle - act_last_cycle > 600 || cycle - result_last_cycle > 4)
      $display("note: traffic at the reset: weights %0d, activations %0d, results %0d cycles ago",
               cycle - weight_last_cycle, cycle - act_last_cycle, cycle - result_last_cycle);

    // Core reset alone, ring still running
    rst_n = 1'b0;
    weight_run = 1'b0;
    act_run = 1'b0;
    core_cycles(4);
    check_results = 1'b0;
    fork
      begin
        repeat (396) begin
          @(negedge core_clk);
          if (wgt_in_ready || act_in_ready || res_out_valid)
            fail($sformatf("core_reset: port open in reset (wgt_in_ready %b act_in_ready %b res_out_valid %b)",
                           wgt_in_ready, act_in_ready, res_out_valid));
          if (wgt_in_valid && wgt_in_ready)
            fail("core_reset: weight beat taken in reset");
        end
      end
      begin
        ring_cycles(5);
        expect_read(8'h02, 32'd1, "core_reset, RING_STATUS in reset");
        expect_error_read(8'h10, "core_reset, CONTROL in reset");
        expect_read(8'h01, 32'hA5A5F00D, "core_reset, SCRATCH in reset");
      end
    join

    // Fresh traffic offered across the release
    schedule_length = 0;
    plan(6, 0);
    plan(8, 1);
    restart_traffic();
    weight_run = 1'b1;
    act_run = 1'b1;
    core_cycles(2);
    rst_n = 1'b1;
    released = cycle;
    for (int waited = 0; waited < 100; waited++) begin
      @(negedge core_clk);
      if (wgt_in_ready || act_in_ready) begin
        open_after = waited + 1;
        if (!(wgt_in_ready && act_in_ready))
          $display("note: wgt_in_ready %b and act_in_ready %b in the first open cycle", wgt_in_ready, act_in_ready);
        if (!(wgt_in_valid && act_in_valid))
          fail("core_reset: the transfers offered across the release were not waiting when ready rose");
        break;
      end
      if (res_out_valid)
        fail("core_reset: result offered before the ports opened");
    end
    if (open_after < 0 || open_after > 64)
      fail($sformatf("core_reset: ports opened %0d cycles after rst_n rose", open_after));
    else
      $display("note: ports opened %0d cycles after rst_n rose", open_after);
    check_results = 1'b1;
    wait_results(8 * planned_passes(), 20000, "core_reset, fresh tiles");
    expect_quiet(200, "core_reset");
    expect_read(8'h02, 32'd0, "core_reset, RING_STATUS after");
    expect_read(8'h10, 32'd1, "core_reset, CONTROL back at its reset value");
    check_counters(planned_passes(), "core_reset, after");
    expect_read(8'h01, 32'hA5A5F00D, "core_reset, SCRATCH kept");

    // The shortest reset, 4 cycles, with a tile at batch 4 running
    schedule_length = 0;
    plan(0, 1);
    restart_traffic();
    wait (results_checked >= 12);
    @(negedge core_clk);
    rst_n = 1'b0;
    weight_run = 1'b0;
    act_run = 1'b0;
    core_cycles(4);
    check_results = 1'b0;
    schedule_length = 0;
    plan(2, 1);
    plan(6, 0);
    restart_traffic();
    weight_run = 1'b1;
    act_run = 1'b1;
    rst_n = 1'b1;
    open_after = -1;
    for (int waited = 0; waited < 100; waited++) begin
      @(negedge core_clk);
      if (wgt_in_ready || act_in_ready) begin
        open_after = waited + 1;
        break;
      end
      if (res_out_valid)
        fail("core_reset: result offered in the short reset");
    end
    if (open_after < 0 || open_after > 64)
      fail($sformatf("core_reset: ports opened %0d cycles after a 4-cycle reset ended", open_after));
    check_results = 1'b1;
    wait_results(8 * planned_passes(), 20000, "core_reset, after the short reset");
    expect_quiet(200, "core_reset, short");
    check_counters(planned_passes(), "core_reset, after the short reset");
  endtask

  task automatic test_core_reset_results();
    localparam int WATCHED_EDGES = 10;
    bit offered = 1'b0;
    plan(0, 0);
    plan(3, 1);

    // Two vectors only, so the activation port is idle and open when rst_n
    // falls. Slow weights keep the second tile arriving through the reset.
    act_vectors_allowed = 2;
    weight_idle_percent = 50;

    // Results held back until the FIFO holds most of a pass
    ready_hold_low = 1'b1;
    weight_run = 1'b1;
    act_run = 1'b1;
    wait (res_out_valid);
    core_cycles(600);
    ready_hold_high = 1'b1;
    ready_hold_low = 1'b0;
    core_cycles(2);

    // rst_n falls a quarter cycle after an edge, with a beat offered and taken
    for (int waited = 0; waited < 100 && !offered; waited++) begin
      @(posedge core_clk);
      #(core_period / 4.0);
      offered = wgt_in_ready && act_in_ready && res_out_valid && res_out_ready;
    end
    if (!offered) begin
      fail($sformatf("core_reset_results: never all open (wgt_in_ready %b act_in_ready %b res_out_valid %b res_out_ready %b)",
                     wgt_in_ready, act_in_ready, res_out_valid, res_out_ready));
      return;
    end
    rst_n = 1'b0;
    reset_edge = 0;
    reset_closed_edge = 0;
    reset_watch = 1'b1;
    wait (reset_edge == WATCHED_EDGES);
    if (reset_closed_edge == 0 || reset_closed_edge > 4)
      fail($sformatf("core_reset_results: readies not both 0 by the 4th edge after rst_n fell (both 0 from edge %0d)",
                     reset_closed_edge));
    else
      $display("note: readies both 0 from edge %0d after rst_n fell", reset_closed_edge);

    // Fresh traffic offered across the release
    schedule_length = 0;
    plan(6, 0);
    act_vectors_allowed = 1 << 30;
    weight_idle_percent = 0;
    restart_traffic();
    reset_watch = 1'b0;
    ready_hold_high = 1'b0;
    rst_n = 1'b1;
    wait_ports_reopen("core_reset_results");
    wait_results(8 * planned_passes(), 5000, "core_reset_results, fresh tile");
    expect_quiet(200, "core_reset_results");
    check_counters(planned_passes(), "core_reset_results, after");
  endtask

  task automatic test_ring_reset();
    int taken_after = -1;
    logic [47:0] reply;
    plan(0, 0);
    plan(3, 1);
    weight_run = 1'b1;
    act_run = 1'b1;
    expect_write(8'h01, 32'h12345678, 0, "ring_reset, SCRATCH");
    expect_write(8'h10, 32'h0, 0, "ring_reset, CONTROL");
    wait (results_seen >= 6);

    // A core read in flight when the ring reset comes
    @(negedge ring_clk);
    ring_sent.push_back(message(0, 0, 0, 0, 0, 8'h12, 0));
    while (!(ring_in_valid && ring_in_ready))
      @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_check_hold = 1'b0;
    ring_cycles(3);
    ring_sent.push_back(message(0, 0, 0, 0, 0, 8'h00, 0));
    repeat (8) begin
      @(negedge ring_clk);
      if (ring_in_ready || ring_out_valid)
        fail($sformatf("ring_reset: ring port open in reset (ring_in_ready %b ring_out_valid %b)", ring_in_ready, ring_out_valid));
      if (!ring_in_valid)
        fail("ring_reset: request not held across the reset");
    end
    ring_received.delete();
    ring_rst_n = 1'b1;
    ring_check_hold = 1'b1;
    for (int waited = 0; waited < 16; waited++) begin
      @(posedge ring_clk);
      if (ring_in_ready) begin
        taken_after = waited + 1;
        break;
      end
    end
    if (taken_after < 0)
      fail("ring_reset: the request offered across the release was not taken");
    else
      $display("note: ring request taken %0d ring cycles after ring_rst_n rose", taken_after);
    for (int waited = 0; waited < 400 && ring_received.size() == 0; waited++)
      @(negedge ring_clk);
    if (ring_received.size() != 1)
      fail($sformatf("ring_reset: %0d messages after the reset, expected the ID response", ring_received.size()));
    else begin
      reply = ring_received.pop_front();
      if (reply !== message(0, 1, 0, 0, 0, 8'h00, 32'h4B570001))
        fail($sformatf("ring_reset: first access after the reset got %h", reply));
    end

    expect_read(8'h01, 32'd0, "ring_reset, SCRATCH cleared");
    expect_read(8'h10, 32'd0, "ring_reset, CONTROL kept");
    expect_write(8'h10, 32'h1, 0, "ring_reset, CONTROL");
    expect_read(8'h10, 32'd1, "ring_reset, CONTROL");
    wait_results(8 * planned_passes(), 20000, "ring_reset");
    expect_quiet(200, "ring_reset");
  endtask

  task automatic test_bad_width();
    logic [31:0] value;
    expect_read(8'h11, 32'd0, "bad_width, STATUS before");
    plan(5, 0);
    plan(0, 1);
    act_bad_last_vector = 3;
    run_schedule(20000, "bad_width");
    expect_read(8'h14, 32'(flagged_rows(5)), "bad_width, ERROR_ROWS");
    read_register(8'h11, value);
    if (value[1:0] !== 2'b11)
      fail($sformatf("bad_width: STATUS %h, expected format and framing errors", value));
    expect_read(8'h11, 32'd0, "bad_width, STATUS cleared by the read");
    check_counters(planned_passes(), "bad_width");
  endtask

  // Passes that could start now: tiles committed and vectors fully sent
  function automatic int passes_available();
    int committed = 0;
    for (int entry = 0; entry < weight_entry && entry < schedule_length; entry++)
      committed += batch_of(schedule_tile[entry]);
    return committed < act_vectors_sent ? committed : act_vectors_sent;
  endfunction

  // Results held back from the start of traffic: the ports fill and stop taking beats
  task automatic stall_from_start(int count);
    longint last_open = cycle;
    repeat (count) begin
      @(negedge core_clk);
      if (wgt_in_ready || act_in_ready)
        last_open = cycle;
    end
    if (cycle - last_open < 400)
      fail($sformatf("backpressure: input ports still open %0d cycles before the end of the stall", cycle - last_open));
    if (!res_out_valid)
      fail("backpressure: no result offered while res_out_ready was low");
  endtask

  // With results held back, passes start until fewer than 8 of the 16 credits are free
  task automatic check_credits_held(string what);
    logic [31:0] passes;
    logic [31:0] beats;
    int available;
    int held;
    available = passes_available();
    core_cycles(200);
    read_register(8'h13, beats);
    read_register(8'h12, passes);
    held = 8 * int'(passes) - int'(beats);
    if (beats !== 32'(results_seen))
      fail($sformatf("%s: RESULT_COUNT %0d, %0d beats taken", what, beats, results_seen));
    if (held > 16)
      fail($sformatf("%s: %0d passes started for %0d beats taken, more than 16 beats held", what, passes, beats));
    else if (int'(passes) < available && held < 9)
      fail($sformatf("%s: %0d passes started for %0d beats taken with %0d passes ready, so 8 credits lay idle",
                     what, passes, beats, available));
  endtask

  task automatic test_backpressure();
    logic [31:0] value;
    int episode = 0;
    plan(0, 0);
    plan(3, 1);
    plan(1, 0);
    weight_idle_percent = 20;
    act_idle_percent = 20;

    // No result taken from the start: exactly two passes fit the credits
    ready_hold_low = 1'b1;
    weight_run = 1'b1;
    act_run = 1'b1;
    stall_from_start(4000);
    read_register(8'h12, value);
    if (value !== 32'd2)
      fail($sformatf("backpressure: PASS_COUNT %0d with no result taken, expected 2", value));
    check_credits_held("backpressure from the start");
    ready_hold_low = 1'b0;
    ready_percent = 30;
    core_cycles(700);

    // Stalls longer than two passes between stretches of slow draining
    while (results_checked < 8 * planned_passes() - 16 && episode < 12) begin
      ready_hold_low = 1'b1;
      core_cycles(2000);
      check_credits_held($sformatf("backpressure stall %0d", episode));
      ready_hold_low = 1'b0;
      ready_percent = $urandom_range(20, 90);
      core_cycles($urandom_range(300, 1200));
      episode++;
    end
    ready_percent = 85;
    wait_results(8 * planned_passes(), 40000, "backpressure");
    expect_quiet(200, "backpressure");
    check_counters(planned_passes(), "backpressure");
  endtask

  task automatic test_earliest();
    plan(6, 0, 1'b1);
    plan(8, 1, 1'b1);
    plan(7, 0, 1'b1);
    plan(6, 1, 1'b1);
    plan(2, 0, 1'b1);
    plan(0, 1, 1'b1);
    run_schedule(60000, "earliest");
    check_counters(planned_passes(), "earliest");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [47:0] reply;
    logic [47:0] request;
    bit error;
    bit seen [4];
    ring_out_ready_percent = 60;

    // Identification, scratch and plain errors
    expect_read(8'h00, 32'h4B570001, "ID");
    expect_write(8'h00, 32'h0, 1, "ID is read-only");
    expect_read(8'h00, 32'h4B570001, "ID after a write");
    expect_read(8'h01, 32'd0, "SCRATCH at reset");
    expect_write(8'h01, 32'h00C0FFEE, 0, "SCRATCH");
    expect_read(8'h01, 32'h00C0FFEE, "SCRATCH");
    expect_write(8'h01, 32'hDEADBEEF, 0, "SCRATCH over a nonzero value");
    expect_read(8'h01, 32'hDEADBEEF, "SCRATCH");
    expect_read(8'h02, 32'd0, "RING_STATUS");
    expect_write(8'h02, 32'h1, 1, "RING_STATUS is read-only");
    expect_error_read(8'h03, "unmapped 03");
    expect_error_read(8'h0F, "unmapped 0F");
    expect_error_read(8'h16, "unmapped 16");
    expect_error_read(8'h80, "unmapped 80");
    expect_error_read(8'hFF, "unmapped FF");
    expect_write(8'h20, 32'h1, 1, "unmapped 20");
    expect_write(8'h17, 32'h1, 1, "unmapped 17");

    // Core registers
    expect_read(8'h10, 32'd1, "CONTROL at reset");
    expect_write(8'h10, 32'hFFFFFFFE, 0, "CONTROL");
    expect_read(8'h10, 32'd0, "CONTROL bit 0 clear");
    expect_write(8'h10, 32'hFFFFFFFF, 0, "CONTROL");
    expect_read(8'h10, 32'd1, "CONTROL bits 31:1 read 0");
    expect_read(8'h11, 32'd0, "STATUS at reset");
    expect_read(8'h12, 32'd0, "PASS_COUNT at reset");
    expect_read(8'h13, 32'd0, "RESULT_COUNT at reset");
    expect_read(8'h14, 32'd0, "ERROR_ROWS at reset");
    expect_read(8'h15, 32'd0, "BANK_STATE at reset");
    expect_write(8'h12, 32'h5, 1, "PASS_COUNT is read-only");
    expect_write(8'h13, 32'h5, 1, "RESULT_COUNT is read-only");
    expect_write(8'h14, 32'h5, 1, "ERROR_ROWS is read-only");
    expect_write(8'h15, 32'h5, 1, "BANK_STATE is read-only");
    expect_read(8'h12, 32'd0, "PASS_COUNT after a write");

    // Reserved bit carried through an executed request
    ring_access(0, 8'h00, 0, value, error, 1);
    if (error || value !== 32'h4B570001)
      fail($sformatf("ID read with the reserved bit set gave %h error %0d", value, error));

    // Forwarded requests and responses
    request = message(1, 0, 0, 0, 0, 8'h00, 32'h0);
    ring_exchange(request, reply);
    if (reply !== message(0, 0, 0, 0, 0, 8'h00, 32'h0))
      fail($sformatf("request with hop 1 came out as %h", reply));
    request = message(15, 0, 1, 0, 1, 8'h01, 32'h0BADCAFE);
    ring_exchange(request, reply);
    if (reply !== message(14, 0, 1, 0, 1, 8'h01, 32'h0BADCAFE))
      fail($sformatf("request with hop 15 came out as %h", reply));
    expect_read(8'h01, 32'hDEADBEEF, "SCRATCH untouched by a forwarded write");
    request = message(0, 1, 0, 1, 1, 8'h01, 32'h13572468);
    ring_exchange(request, reply);
    if (reply !== request)
      fail($sformatf("response %h forwarded as %h", request, reply));
    request = message(7, 1, 1, 0, 0, 8'h10, 32'h0);
    ring_exchange(request, reply);
    if (reply !== request)
      fail($sformatf("response %h forwarded as %h", request, reply));

    // Bank states through one tile at batch 4 and one at batch 1
    plan(0, 0);
    plan(6, 1);
    act_vectors_allowed = 0;
    weight_run = 1'b1;
    act_run = 1'b1;
    wait (weight_entry == 1);
    core_cycles(50);
    expect_read(8'h15, 32'h1, "BANK_STATE with bank 0 full");
    act_vectors_allowed = 1;
    wait (results_seen >= 8);
    wait (weight_entry == 2);
    core_cycles(50);
    expect_read(8'h15, 32'h6, "BANK_STATE with bank 0 active and bank 1 full");
    act_vectors_allowed = 4;
    wait (results_seen >= 32);
    core_cycles(600);
    expect_read(8'h15, 32'h4, "BANK_STATE with bank 1 full");
    act_vectors_allowed = 5;
    seen = '{default: 0};
    for (int poll = 0; poll < 200 && results_checked < 40; poll++) begin
      read_register(8'h15, value);
      seen[value[3:2]] = 1'b1;
    end
    if (!seen[3])
      fail("BANK_STATE never showed bank 1 draining during its batch-1 pass");
    wait_results(40, 5000, "registers");
    core_cycles(600);
    expect_read(8'h15, 32'h0, "BANK_STATE at the end");
    check_counters(5, "registers");
    expect_read(8'h11, 32'd0, "STATUS with no error");

    // Counters stop while CONTROL bit 0 is clear
    expect_write(8'h10, 32'h0, 0, "CONTROL off");
    plan(6, 0);
    act_vectors_allowed = 6;
    wait_results(48, 5000, "registers, counters off");
    expect_quiet(200, "registers");
    check_counters(5, "registers, counters off");
    expect_write(8'h10, 32'h1, 0, "CONTROL on");
  endtask

  // Resets meeting register ring accesses

  function automatic logic [47:0] answer(logic [47:0] request, bit error, logic [31:0] data);
    return {request[47:44], 1'b1, request[42], error, request[40:32], data};
  endfunction

  function automatic logic [47:0] passed_on(logic [47:0] request);
    if (request[43])
      return request;
    return {request[47:44] - 4'd1, request[43:0]};
  endfunction

  task automatic wait_ring_messages(int count, int limit);
    for (int waited = 0; waited < limit && ring_received.size() < count; waited++)
      @(negedge ring_clk);
  endtask

  task automatic expect_ring_message(logic [47:0] expected, string what);
    logic [47:0] reply;
    if (ring_received.size() == 0) begin
      fail($sformatf("%s: no message, expected %h", what, expected));
    end else begin
      reply = ring_received.pop_front();
      if (reply !== expected)
        fail($sformatf("%s: message %h, expected %h", what, reply, expected));
    end
  endtask

  task automatic wait_ports_reopen(string what);
    for (int waited = 0; waited < 64; waited++) begin
      @(negedge core_clk);
      if (wgt_in_ready && act_in_ready)
        return;
    end
    fail($sformatf("%s: ports still closed 64 cycles after rst_n rose", what));
  endtask

  // A CONTROL read with rst_n falling at an offset and held low
  task automatic core_reset_under_read(realtime offset, inout int normal, inout int refused);
    logic [47:0] core_read;
    logic [47:0] passing_write;
    logic [47:0] passing_reply;
    logic [47:0] reply;
    logic [47:0] late [5];
    logic [31:0] late_data [5];
    bit late_error [5];
    string what;
    what = $sformatf("core reset %0.1f ns after a CONTROL read", offset);
    core_read = message(0, 0, 0, 0, 0, 8'h10, 32'h5EED00A5);
    passing_write = message(3, 0, 1, 0, 0, 8'h10, 32'd0);
    passing_reply = message(0, 1, 0, 1, 1, 8'h12, 32'd0);

    @(negedge ring_clk);
    ring_sent.push_back(core_read);
    ring_sent.push_back(passing_write);
    ring_sent.push_back(passing_reply);
    #(offset);
    rst_n = 1'b0;

    // Read answered once, then the ring carries on with the core still in reset
    wait_ring_messages(3, 20);
    if (ring_received.size() != 3) begin
      fail($sformatf("%s: %0d messages out after 20 ring cycles, expected 3", what, ring_received.size()));
    end else begin
      reply = ring_received.pop_front();
      if (reply === answer(core_read, 1'b1, 32'd0))
        refused++;
      else if (reply === answer(core_read, 1'b0, 32'd1))
        normal++;
      else
        fail($sformatf("%s: answered %h", what, reply));
      expect_ring_message(passed_on(passing_write), {what, ", request for another front end"});
      expect_ring_message(passing_reply, {what, ", response from another front end"});
    end

    // Accesses that start in the core reset. Read requests carry data that the answer must replace.
    late[0] = message(0, 0, 0, 0, 0, 8'h02, 32'h0000FFFF);
    late[1] = message(0, 0, 0, 0, 0, 8'h12, 32'hFFFF0000);
    late[2] = message(0, 0, 1, 0, 0, 8'h10, 32'd0);
    late[3] = message(0, 0, 0, 0, 0, 8'h01, 32'd0);
    late[4] = message(0, 0, 0, 0, 0, 8'h00, 32'd0);
    late_data = '{32'd1, 32'd0, 32'd0, 32'hA5A5F00D, 32'h4B570001};
    late_error = '{1'b0, 1'b1, 1'b1, 1'b0, 1'b0};
    foreach (late[index])
      ring_sent.push_back(late[index]);
    wait_ring_messages(5, 40);
    foreach (late[index])
      expect_ring_message(answer(late[index], late_error[index], late_data[index]), {what, ", in reset"});
    if (ring_received.size() != 0)
      fail($sformatf("%s: %0d messages beyond the requests", what, ring_received.size()));
    ring_received.delete();

    rst_n = 1'b1;
    wait_ports_reopen(what);
    ring_cycles(3);
    expect_read(8'h02, 32'd0, {what, ", RING_STATUS after"});
    expect_read(8'h10, 32'd1, {what, ", CONTROL after"});
  endtask

  // A write of CONTROL = 0 around a 4-cycle core reset
  task automatic core_reset_under_write(realtime offset, inout int early, inout int refused);
    logic [47:0] write;
    logic [47:0] reply;
    logic [31:0] expected = 32'd1;
    bit answered_in_reset;
    string what;
    what = $sformatf("core reset %0.1f ns after a CONTROL write", offset);
    write = message(0, 0, 1, 0, 0, 8'h10, 32'd0);

    @(negedge ring_clk);
    ring_sent.push_back(write);
    #(offset);
    rst_n = 1'b0;
    core_cycles(4);
    rst_n = 1'b1;
    wait_ports_reopen(what);
    answered_in_reset = ring_received.size() != 0;
    wait_ring_messages(1, 20);
    if (ring_received.size() != 1) begin
      fail($sformatf("%s: %0d messages out, expected 1", what, ring_received.size()));
    end else begin
      reply = ring_received.pop_front();
      if (reply === answer(write, 1'b1, 32'd0)) begin
        refused++;
      end else if (reply !== answer(write, 1'b0, 32'd0)) begin
        fail($sformatf("%s: answered %h", what, reply));
      end else if (answered_in_reset) begin
        early++;
      end else begin
        // Answered only after the core left reset, so a plain write
        expected = 32'd0;
      end
    end
    ring_received.delete();

    // A stale request repeated after the reset would clear CONTROL later
    expect_read(8'h10, expected, {what, ", CONTROL"});
    ring_cycles(20);
    expect_read(8'h10, expected, {what, ", CONTROL later"});
    ring_cycles(40);
    expect_read(8'h10, expected, {what, ", CONTROL much later"});
    if (expected == 32'd0)
      expect_write(8'h10, 32'd1, 0, {what, ", CONTROL on again"});
  endtask

  // A write that flips CONTROL, cut by a 5-cycle ring reset
  task automatic ring_reset_under_write(realtime offset, inout logic [31:0] control, inout int done, inout int dropped);
    logic [31:0] written;
    logic [47:0] write;
    logic [47:0] check;
    logic [47:0] reply;
    logic [31:0] value;
    bit answered = 1'b0;
    bit held;
    int taken_after = -1;
    string what;
    what = $sformatf("ring reset %0.1f ns after a CONTROL write", offset);
    written = {31'd0, ~control[0]};
    write = message(0, 0, 1, 0, 0, 8'h10, written);
    check = message(0, 0, 0, 0, 0, 8'h10, 32'd0);

    @(negedge ring_clk);
    ring_sent.push_back(write);
    #(offset);
    ring_rst_n = 1'b0;
    ring_check_hold = 1'b0;
    ring_cycles(5);
    if (ring_in_ready || ring_out_valid)
      fail($sformatf("%s: ring port open in reset", what));
    held = ring_sent.size() != 0;
    while (ring_received.size() != 0) begin
      reply = ring_received.pop_front();
      if (reply === answer(write, 1'b0, 32'd0))
        answered = 1'b1;
      else
        fail($sformatf("%s: message %h before the reset", what, reply));
    end

    // A CONTROL read offered across the release, behind the write if that was never taken
    ring_sent.push_back(check);
    ring_rst_n = 1'b1;
    ring_check_hold = 1'b1;
    // Two synchronizer and two plain flip-flops, then the ready register, so it is taken on the sixth edge
    for (int waited = 0; waited < 6; waited++) begin
      @(negedge ring_clk);
      if (ring_sent.size() < (held ? 2 : 1)) begin
        taken_after = waited + 1;
        break;
      end
    end
    if (taken_after < 0)
      fail($sformatf("%s: request offered across the release not taken within 6 ring cycles", what));
    if (held) begin
      wait_ring_messages(1, 20);
      expect_ring_message(answer(write, 1'b0, 32'd0), {what, ", write taken after the reset"});
      answered = 1'b1;
    end
    wait_ring_messages(1, 20);
    if (ring_received.size() != 1) begin
      fail($sformatf("%s: %0d messages after the reset, expected 1", what, ring_received.size()));
      ring_received.delete();
      value = control;
    end else begin
      reply = ring_received.pop_front();
      value = reply[31:0];
      if (reply !== answer(check, 1'b0, control) && reply !== answer(check, 1'b0, written))
        fail($sformatf("%s: first read after the reset answered %h", what, reply));
      else if (answered && value !== written)
        fail($sformatf("%s: write answered without error but CONTROL reads %h", what, value));
    end
    if (value === written)
      done++;
    else
      dropped++;

    // Done once or not at all, never later
    ring_cycles(10);
    expect_read(8'h10, value, {what, ", CONTROL later"});
    ring_cycles(30);
    expect_read(8'h10, value, {what, ", CONTROL much later"});
    control = value;
  endtask

  task automatic test_reset_ring_access();
    int normal = 0;
    int refused = 0;
    int early = 0;
    int done = 0;
    int dropped = 0;
    logic [31:0] control = 32'd1;
    expect_write(8'h01, 32'hA5A5F00D, 0, "reset_ring_access, SCRATCH");

    // Steps of 1.7 ns from a ring falling edge never put a reset edge on a clock edge
    for (int step = 0; step < 40; step++)
      core_reset_under_read(1.7 * step, normal, refused);
    $display("note: CONTROL read under a core reset: %0d answered, %0d refused", normal, refused);
    if (normal == 0 || refused == 0)
      fail("reset_ring_access: the read sweep did not reach both outcomes");

    refused = 0;
    for (int step = 0; step < 40; step++)
      core_reset_under_write(1.7 * step, early, refused);
    $display("note: CONTROL write under a core reset: %0d answered before, %0d refused", early, refused);
    if (refused == 0)
      fail("reset_ring_access: no write in the sweep was refused");

    // Counters count again after the resets
    plan(6, 0);
    run_schedule(10000, "reset_ring_access, after the core resets");
    check_counters(planned_passes(), "reset_ring_access, after the core resets");

    // Ring resets with tiles running
    weight_run = 1'b0;
    act_run = 1'b0;
    schedule_length = 0;
    plan(0, 0);
    plan(3, 1);
    plan(2, 0);
    restart_traffic();
    weight_run = 1'b1;
    act_run = 1'b1;
    for (int step = 0; step < 36; step++)
      ring_reset_under_write(1.3 * step, control, done, dropped);
    $display("note: CONTROL write under a ring reset: %0d done, %0d dropped", done, dropped);
    if (done == 0 || dropped == 0)
      fail("reset_ring_access: the ring reset sweep did not reach both outcomes");
    wait_results(8 * planned_passes(), 20000, "reset_ring_access, under ring resets");
    expect_quiet(200, "reset_ring_access");
    expect_read(8'h11, 32'd0, "reset_ring_access, STATUS");
    expect_read(8'h01, 32'd0, "reset_ring_access, SCRATCH cleared by the ring reset");
  endtask

  // Main sequence
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    $display("test %s, core period %0.3f ns, LANES %0d", test_name, core_period, LANES);
    reset_both();
    wait_ports_open("after reset");
    case (test_name)
      "workload":    test_workload();
      "slice_order": test_slice_order();
      "core_reset":  test_core_reset();
      "core_reset_results": test_core_reset_results();
      "ring_reset":  test_ring_reset();
      "bad_width":   test_bad_width();
      "backpressure": test_backpressure();
      "earliest":    test_earliest();
      "registers":   test_registers();
      "reset_ring_access": test_reset_ring_access();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("%s: %0d result beats checked", test_name, results_checked);
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
