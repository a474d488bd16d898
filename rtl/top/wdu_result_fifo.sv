// Result beat packing, 16-beat FIFO and output register
//
// Rows 0 to 6 of a beat wait in a staging register, and row 7 is written
// together with them into the tail entry, so every entry loads a whole beat on
// its own gated clock. The output register holds the head beat, and 15 stored
// entries plus that register make the 16 beats that the result credits allow.
module wdu_result_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         write,
  input  logic [15:0]  write_data,
  output logic         res_out_valid,
  input  logic         res_out_ready,
  output logic [127:0] res_out_data,
  output logic         beat_sent,
  output logic [3:0]   beat_error_rows
);

  localparam int DEPTH = 15;
  localparam int ROWS = 8;
  localparam logic [15:0] FLAGGED_RESULT = 16'h7FC1;

  logic [127:0] entries [DEPTH];
  logic [111:0] staged;
  logic [2:0]   slot;
  logic [3:0]   tail;
  logic [3:0]   head;
  logic [3:0]   head_next;
  logic [3:0]   stored;
  logic         beat_full;
  logic         load;

  assign beat_full = write && (slot == 3'd7);
  assign load = (stored != 4'd0) && (!res_out_valid || res_out_ready);

  // Staging rows
  for (genvar j = 0; j < ROWS - 1; j++) begin : g_row
    logic        row_clk;
    logic [15:0] row_q;

    wdu_clock_gate u_gate (
      .clk(clk),
      .enable(write && (slot == 3'(j))),
      .test_enable(scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= write_data;
    end

    assign staged[16*j +: 16] = row_q;
  end

  // Stored beats
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry_q;

    wdu_clock_gate u_gate (
      .clk(clk),
      .enable(beat_full && (tail == 4'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {write_data, staged};
    end

    assign entries[i] = entry_q;
  end

  // Pointers and fill level
  assign head_next = (head == 4'(DEPTH - 1)) ? 4'd0 : head + 4'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 3'd0;
      tail <= 4'd0;
      stored <= 4'd0;
    end else begin
      if (write) begin
        slot <= slot + 3'd1;
      end
      if (beat_full) begin
        tail <= (tail == 4'(DEPTH - 1)) ? 4'd0 : tail + 4'd1;
      end
      if (beat_full && !load) begin
        stored <= stored + 4'd1;
      end else if (!beat_full && load) begin
        stored <= stored - 4'd1;
      end
    end
  end

  // The head pointer is kept like its copies in g_read. Synthesis would
  // otherwise fold it into one of them, and the netlist would lose a register
  // that the RTL comparison pairs by name.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 4'd0;
    end else if (load) begin
      head <= head_next;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      res_out_valid <= 1'b0;
    end else if (load) begin
      res_out_valid <= 1'b1;
    end else if (res_out_ready) begin
      res_out_valid <= 1'b0;
    end
  end

  // The head pointer is kept once per row so that no single flop drives the
  // read multiplexers of all 128 bits. The keep attribute stops synthesis from
  // merging the equal copies.
  for (genvar j = 0; j < ROWS; j++) begin : g_read
    logic [3:0]  read_head;
    logic [15:0] data_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        read_head <= 4'd0;
      end else if (load) begin
        read_head <= head_next;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        data_q <= entries[read_head][16*j +: 16];
      end
    end

    assign res_out_data[16*j +: 16] = data_q;
  end

  assign beat_sent = res_out_valid && res_out_ready;

  // Only a flagged row gives 0x7FC1, so the flagged rows of a beat are
  // counted from its data instead of being stored beside it.
  always_comb begin
    beat_error_rows = 4'd0;
    for (int j = 0; j < ROWS; j++) begin
      beat_error_rows = beat_error_rows + 4'(res_out_data[16*j +: 16] == FLAGGED_RESULT);
    end
  end

  // Credits keep a free entry for every row that arrives
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(write && (stored == 4'(DEPTH))));
    end
  end

endmodule
