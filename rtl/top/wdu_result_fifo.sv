// Result beat packing, 16-beat FIFO and output register
//
// Results are written straight into their slots of the tail entry, so no
// separate packing register is needed. The output register holds the head
// beat, and 15 stored entries plus that register make the 16 beats that the
// result credits allow.
module wdu_result_fifo (
  input  logic         clk,
  input  logic         rst,
  input  logic         write,
  input  logic [15:0]  write_data,
  output logic         res_out_valid,
  input  logic         res_out_ready,
  output logic [127:0] res_out_data,
  output logic         beat_sent,
  output logic [3:0]   beat_error_rows
);

  localparam int DEPTH = 15;
  localparam logic [15:0] FLAGGED_RESULT = 16'h7FC1;

  // Packing into the tail entry
  logic [127:0] entries [DEPTH];
  logic [2:0]   slot;
  logic [3:0]   tail;
  logic [3:0]   head;
  logic [3:0]   stored;
  logic         beat_full;
  logic         load;

  assign beat_full = write && (slot == 3'd7);
  assign load = (stored != 4'd0) && (!res_out_valid || res_out_ready);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (write && (tail == 4'(i)) && (slot == 3'(j))) begin
          entries[i][16*j +: 16] <= write_data;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 3'd0;
      tail <= 4'd0;
      head <= 4'd0;
      stored <= 4'd0;
    end else begin
      if (write) begin
        slot <= slot + 3'd1;
      end
      if (beat_full) begin
        tail <= (tail == 4'(DEPTH - 1)) ? 4'd0 : tail + 4'd1;
      end
      if (load) begin
        head <= (head == 4'(DEPTH - 1)) ? 4'd0 : head + 4'd1;
      end
      if (beat_full && !load) begin
        stored <= stored + 4'd1;
      end else if (!beat_full && load) begin
        stored <= stored - 4'd1;
      end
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

  always_ff @(posedge clk) begin
    if (load) begin
      res_out_data <= entries[head];
    end
  end

  assign beat_sent = res_out_valid && res_out_ready;

  // Only a flagged row gives 0x7FC1, so the flagged rows of a beat are
  // counted from its data instead of being stored beside it.
  always_comb begin
    beat_error_rows = 4'd0;
    for (int j = 0; j < 8; j++) begin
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
