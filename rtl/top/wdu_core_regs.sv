// Core-domain registers and the core side of the ring handshake
//
// A request seen high is executed once and acknowledged, and the acknowledge
// is held until the request falls. After a core reset the request must first
// be seen low, so a request raised before the reset is never executed again.
module wdu_core_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        request,
  input  logic [2:0]  request_index,
  input  logic        request_write,
  input  logic        request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,
  input  logic        pass_started,
  input  logic        act_framing_error,
  input  logic [3:0]  bank_state,
  input  logic        beat_sent,
  input  logic [3:0]  beat_error_rows,
  input  logic        format_error
);

  localparam logic [2:0] INDEX_CONTROL = 3'd0;
  localparam logic [2:0] INDEX_STATUS = 3'd1;
  localparam logic [2:0] INDEX_PASS_COUNT = 3'd2;
  localparam logic [2:0] INDEX_RESULT_COUNT = 3'd3;
  localparam logic [2:0] INDEX_ERROR_ROWS = 3'd4;

  // Handshake
  logic request_seen;
  logic armed;
  logic execute;

  wdu_sync request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign execute = request_seen && armed && !acknowledge;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_seen) begin
        armed <= 1'b1;
      end
      if (execute) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Event inputs
  logic       pass_event;
  logic       framing_event;
  logic       beat_event;
  logic [3:0] error_rows;
  logic       format_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_event <= 1'b0;
      framing_event <= 1'b0;
      beat_event <= 1'b0;
      error_rows <= 4'd0;
      format_event <= 1'b0;
    end else begin
      pass_event <= pass_started;
      framing_event <= act_framing_error;
      beat_event <= beat_sent;
      error_rows <= beat_sent ? beat_error_rows : 4'd0;
      format_event <= format_error;
    end
  end

  // Registers
  logic        control;
  logic [1:0]  status;
  logic [31:0] pass_count;
  logic [31:0] result_count;
  logic [31:0] error_row_count;
  logic        read_status;

  assign read_status = execute && !request_write && (request_index == INDEX_STATUS);

  always_ff @(posedge clk) begin
    if (rst) begin
      control <= 1'b1;
      status <= 2'd0;
      pass_count <= 32'd0;
      result_count <= 32'd0;
      error_row_count <= 32'd0;
    end else begin
      if (execute && request_write && (request_index == INDEX_CONTROL)) begin
        control <= request_data;
      end

      // Clear only what the read returns; an event in the read cycle stays set
      status <= (read_status ? 2'd0 : status) | {framing_event, format_event};

      if (control) begin
        pass_count <= pass_count + 32'(pass_event);
        result_count <= result_count + 32'(beat_event);
        error_row_count <= error_row_count + 32'(error_rows);
      end
    end
  end

  // Read data for the ring side
  // It has no reset and changes only on an execute, so a core reset cannot
  // change it while the ring side is sampling it after a late acknowledge.
  always_ff @(posedge clk) begin
    if (execute) begin
      case (request_index)
        INDEX_CONTROL: response_data <= {31'd0, control};
        INDEX_STATUS: response_data <= {30'd0, status};
        INDEX_PASS_COUNT: response_data <= pass_count;
        INDEX_RESULT_COUNT: response_data <= result_count;
        INDEX_ERROR_ROWS: response_data <= error_row_count;
        default: response_data <= {28'd0, bank_state};
      endcase
    end
  end

endmodule
