// Shared sizes, beat codes and slice timing of Kericho-WDU
package wdu_pkg;

  // Groups of eight weights a slice decodes per cycle (1 or 2)
  localparam int LANES = 2;

  // Tile geometry of one slice
  localparam int ROWS = 64;
  localparam int COLUMNS = 128;
  localparam int GROUP_SIZE = 8;
  localparam int GROUPS_PER_ROW = COLUMNS / GROUP_SIZE;
  localparam int ROW_CYCLES = GROUPS_PER_ROW / LANES;
  localparam int PASS_CYCLES = ROWS * ROW_CYCLES;
  localparam int SLICES = 8;

  // Weight ingress beat kinds (wgt_in_kind)
  localparam logic [1:0] WGT_PAYLOAD = 2'd0;
  localparam logic [1:0] WGT_HEADER = 2'd1;
  localparam logic [1:0] WGT_SCALE = 2'd2;
  localparam logic [1:0] WGT_COMMIT = 2'd3;

  // Distribution beat kinds on the chain
  localparam logic [1:0] BEAT_PAYLOAD = 2'd0;
  localparam logic [1:0] BEAT_HEADER = 2'd1;
  localparam logic [1:0] BEAT_ACTIVATION = 2'd2;
  localparam logic [1:0] BEAT_COMMAND = 2'd3;

  // Chain field widths
  localparam int BEAT_DATA_BITS = 512;
  localparam int PSUM_BITS = 32;

  // Slice timing seen by the sequencer, counted from the cycle in which a
  // pass command sits in the slice's input register
  localparam int DECODE_LATENCY = 5 + 12 / LANES;
  localparam int ACT_COPY_CYCLE = DECODE_LATENCY - 2;
  localparam int ROW_DELAY = DECODE_LATENCY + ROW_CYCLES + 5;
  localparam int BANK_FREE_CYCLE = PASS_CYCLES + DECODE_LATENCY - 4;

  // Ring message fields
  localparam int RING_BITS = 48;

endpackage
