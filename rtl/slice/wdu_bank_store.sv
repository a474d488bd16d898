// Payload and header SRAMs of both banks. A payload beat writes its low line in
// the cycle it sits in the input register and its high line one cycle later
// from a holding register. Each macro has one port, and writes never meet
// decoder reads of the same bank, so every macro input is a plain 2:1 choice
// between the write and the read request. Read data return through a 2:1 bank
// multiplexer one cycle after the read.
module wdu_bank_store
  import wdu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      payload_write,
  input  logic                      header_write,
  input  logic                      write_bank,
  input  logic [7:0]                write_addr,
  input  logic [BEAT_DATA_BITS-1:0] write_data,

  input  logic                      header_read,
  input  logic                      header_bank,
  input  logic [7:0]                header_addr,
  output logic [63:0]               header_data,

  input  logic                      payload_read,
  input  logic                      payload_bank,
  input  logic [7:0]                payload_addr,
  output logic [255:0]              payload_data
);

  logic         high_pending;
  logic         high_bank;
  logic [6:0]   high_pair;
  logic [255:0] high_line;
  logic         high_clk;

  logic [7:0]   line_write_addr;
  logic [255:0] line_write_data;

  logic [1:0]   payload_write_bank;
  logic [1:0]   payload_enable;
  logic [7:0]   payload_macro_addr [2];
  logic [255:0] payload_read_data [2];
  logic         payload_select;

  logic [1:0]   header_write_bank;
  logic [1:0]   header_enable;
  logic [7:0]   header_macro_addr [2];
  logic [63:0]  header_read_data [2];
  logic         header_select;

  // The bank-write checks are armed by the first full reset. In the chip the
  // slice reset arrives down the hop chain several cycles after power-up, and
  // until then the hop registers carry random values that can look like a
  // short reset while the bank controls still hold random state. The top
  // holds a core reset for at least 32 cycles, so a run of 24 marks a real
  // one. Only the assertions read the flag, so synthesis removes it along
  // with them.
  logic [4:0] reset_run = '0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_run <= '0;
    end else if (reset_run != 5'd24) begin
      reset_run <= reset_run + 5'd1;
    end
    if (reset_run == 5'd24) begin
      reset_seen <= 1'b1;
    end
  end

  // High line of a payload beat
  always_ff @(posedge clk) begin
    if (rst) begin
      high_pending <= 1'b0;
    end else begin
      high_pending <= payload_write;
    end
  end

  wdu_clock_gate high_gate (
    .clk(clk),
    .enable(payload_write),
    .test_enable(scan_en),
    .gated_clk(high_clk)
  );

  always_ff @(posedge high_clk) begin
    high_bank <= write_bank;
    high_pair <= write_addr[6:0];
    high_line <= write_data[511:256];
  end

  // The high line takes the port in the cycle after the beat. This relies on
  // the top never sending two payload beats for one slice back to back.
  assign line_write_addr = high_pending ? {high_pair, 1'b1} : {write_addr[6:0], 1'b0};
  assign line_write_data = high_pending ? high_line : write_data[255:0];

  // Macro ports of each bank
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign payload_write_bank[bank] = (payload_write && (write_bank == bank)) || (high_pending && (high_bank == bank));
    assign payload_enable[bank] = payload_write_bank[bank] || (payload_read && (payload_bank == bank));
    assign payload_macro_addr[bank] = payload_write_bank[bank] ? line_write_addr : payload_addr;

    assign header_write_bank[bank] = header_write && (write_bank == bank);
    assign header_enable[bank] = header_write_bank[bank] || (header_read && (header_bank == bank));
    assign header_macro_addr[bank] = header_write_bank[bank] ? write_addr : header_addr;

    // No macro is written while the decoder may still read its bank
    always_ff @(posedge clk) begin
      if (reset_seen && !rst) begin
        assert (!(payload_write_bank[bank] && payload_read && (payload_bank == bank)));
        assert (!(header_write_bank[bank] && header_read && (header_bank == bank)));
      end
    end

    wdu_sram_256x128 payload_low (
      .clk(clk),
      .enable(payload_enable[bank]),
      .write(payload_write_bank[bank]),
      .addr(payload_macro_addr[bank]),
      .write_data(line_write_data[127:0]),
      .read_data(payload_read_data[bank][127:0])
    );

    wdu_sram_256x128 payload_high (
      .clk(clk),
      .enable(payload_enable[bank]),
      .write(payload_write_bank[bank]),
      .addr(payload_macro_addr[bank]),
      .write_data(line_write_data[255:128]),
      .read_data(payload_read_data[bank][255:128])
    );

    wdu_sram_256x64 header (
      .clk(clk),
      .enable(header_enable[bank]),
      .write(header_write_bank[bank]),
      .addr(header_macro_addr[bank]),
      .write_data(write_data[63:0]),
      .read_data(header_read_data[bank])
    );
  end

  // Read return
  always_ff @(posedge clk) begin
    payload_select <= payload_bank;
    header_select <= header_bank;
  end

  assign payload_data = payload_read_data[payload_select];
  assign header_data = header_read_data[header_select];

endmodule
