// Register ring stop, ring-domain registers and the ring side of the core handshake
//
// The stop holds one message. A request for another front end is passed on
// with its hop count reduced, and a response is passed on unchanged. A request
// for this front end is answered from the ring registers at once, or, for a
// core register, through a four-phase request and acknowledge handshake whose
// fields stay stable while the request is high.
module wdu_ring_stop (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [47:0] ring_out_data,
  input  logic        core_reset,
  output logic        request,
  output logic [2:0]  request_index,
  output logic        request_write,
  output logic        request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  localparam logic [31:0] ID_VALUE = 32'h4B570001;
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h01;
  localparam logic [7:0] ADDRESS_RING_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h10;
  localparam logic [7:0] ADDRESS_BANK_STATE = 8'h15;

  // Core domain levels seen here
  logic core_reset_seen;
  logic acknowledge_seen;

  wdu_sync core_reset_sync (
    .clk (clk),
    .d   (core_reset),
    .q   (core_reset_seen)
  );

  wdu_sync acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // Incoming message
  logic [3:0]  in_hop;
  logic        in_response;
  logic        in_write;
  logic [7:0]  in_address;
  logic        take;
  logic        here;
  logic        core_access;

  assign in_hop = ring_in_data[47:44];
  assign in_response = ring_in_data[43];
  assign in_write = ring_in_data[42];
  assign in_address = ring_in_data[39:32];
  assign take = ring_in_valid && ring_in_ready;
  assign here = !in_response && (in_hop == 4'd0);
  assign core_access = (in_address >= ADDRESS_CONTROL) && (in_address <= ADDRESS_BANK_STATE) && (!in_write || (in_address == ADDRESS_CONTROL));

  // Ring registers
  logic [31:0] scratch;
  logic [31:0] local_data;
  logic        local_error;

  always_comb begin
    local_data = 32'd0;
    local_error = 1'b0;
    case (in_address)
      ADDRESS_ID: begin
        local_data = ID_VALUE;
        local_error = in_write;
      end
      ADDRESS_SCRATCH: begin
        local_data = scratch;
      end
      ADDRESS_RING_STATUS: begin
        local_data = {31'd0, core_reset_seen};
        local_error = in_write;
      end
      default: begin
        local_error = 1'b1;
      end
    endcase
    if (local_error || in_write) begin
      local_data = 32'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scratch <= 32'd0;
    end else if (take && here && in_write && (in_address == ADDRESS_SCRATCH)) begin
      scratch <= ring_in_data[31:0];
    end
  end

  // Message buffer and core handshake
  // The request fields have no reset. After a ring reset the core side may
  // still sample them for a few core cycles, so they change only when a new
  // request is raised.
  logic [47:0] message;
  logic        waiting;
  logic        out_taken;

  assign out_taken = ring_out_valid && ring_out_ready;
  assign ring_out_data = message;

  always_ff @(posedge clk) begin
    if (take) begin
      if (!here) begin
        message <= in_response ? ring_in_data : {in_hop - 4'd1, ring_in_data[43:0]};
      end else if (core_access) begin
        message <= ring_in_data;
      end else begin
        message <= {in_hop, 1'b1, in_write, local_error, ring_in_data[40:32], local_data};
      end
    end else if (waiting && core_reset_seen) begin
      message <= {message[47:44], 1'b1, message[42], 1'b1, message[40:32], 32'd0};
    end else if (waiting && request && acknowledge_seen) begin
      message <= {message[47:44], 1'b1, message[42], 1'b0, message[40:32], message[42] ? 32'd0 : response_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!request && !acknowledge_seen && waiting && !core_reset_seen) begin
      request_index <= message[34:32];
      request_write <= message[42];
      request_data <= message[0];
    end
  end

  // A core reset answers the waiting access with an error and drops the
  // request. A new request is raised only once the acknowledge is low, which
  // also covers an acknowledge left over from before a ring reset. The core
  // reset lasts at least 48 core cycles, longer than two ring cycles, so it is
  // always seen here.
  always_ff @(posedge clk) begin
    if (rst) begin
      ring_in_ready <= 1'b0;
      ring_out_valid <= 1'b0;
      waiting <= 1'b0;
      request <= 1'b0;
    end else begin
      if (take) begin
        ring_in_ready <= 1'b0;
      end else if (out_taken || (!ring_out_valid && !waiting)) begin
        ring_in_ready <= 1'b1;
      end

      if (take && !(here && core_access)) begin
        ring_out_valid <= 1'b1;
      end else if (waiting && core_reset_seen) begin
        ring_out_valid <= 1'b1;
      end else if (waiting && request && acknowledge_seen) begin
        ring_out_valid <= 1'b1;
      end else if (out_taken) begin
        ring_out_valid <= 1'b0;
      end

      if (take && here && core_access) begin
        waiting <= 1'b1;
      end else if (waiting && (core_reset_seen || (request && acknowledge_seen))) begin
        waiting <= 1'b0;
      end

      if (core_reset_seen) begin
        request <= 1'b0;
      end else if (waiting && !request && !acknowledge_seen) begin
        request <= 1'b1;
      end else if (request && acknowledge_seen) begin
        request <= 1'b0;
      end
    end
  end

endmodule
