// ============================================================================
// rxs_pkg.sv : Khatanga-RXS sizes, codes and record layout
// ============================================================================

package rxs_pkg;

  // ---------------------------------------------------------------- sizing
  localparam int SLICES            = 8;

  // Release 1.0 serves 48 queues a slice. The derivative's design files
  // define RXS_QUEUES_PER_SLICE as 64.
`ifndef RXS_QUEUES_PER_SLICE
`define RXS_QUEUES_PER_SLICE 48
`endif
  localparam int QUEUES_PER_SLICE  = `RXS_QUEUES_PER_SLICE;
  localparam int QUEUES            = SLICES * QUEUES_PER_SLICE;
  localparam int POOLS             = 3;
  localparam int SLOTS             = 8;
  localparam int REFILL_ADDRESSES  = 4;
  localparam int RETRY_ENTRIES     = 8;
  localparam int WRITE_BUFFER_DEPTH = 6;
  localparam int RECORD_QUEUE_DEPTH = 16;

  // Descriptors that can still reach a slice after it parks a packet
  localparam int PAUSE_LOOP        = 6;

  // Responses that can still reach a write buffer after its full flag
  localparam int REFILL_SKID       = 3;

  // ---------------------------------------------------------------- widths
  localparam int QID_WIDTH         = 9;
  localparam int LOCAL_QID_WIDTH   = 6;
  localparam int LEN_WIDTH         = 14;
  localparam int TAG_WIDTH         = 16;
  localparam int EPOCH_WIDTH       = 8;
  localparam int ADDR_WIDTH        = 64;
  localparam int RECORD_WIDTH      = 256;
  localparam int FABRIC_WIDTH      = 576;
  localparam int CODE_WIDTH        = 10;
  localparam int REG_INDEX_WIDTH   = 7;

  // ---------------------------------------------------------------- pools
  localparam logic [1:0] POOL_SMALL  = 2'd0;
  localparam logic [1:0] POOL_MEDIUM = 2'd1;
  localparam logic [1:0] POOL_LARGE  = 2'd2;

  // ---------------------------------------------------------------- record status
  localparam logic [1:0] STATUS_OK         = 2'd0;
  localparam logic [1:0] STATUS_DROPPED    = 2'd1;
  localparam logic [1:0] STATUS_RETRY_FULL = 2'd2;
  localparam logic [1:0] STATUS_ERROR      = 2'd3;

  // ---------------------------------------------------------------- record bit map
  localparam int REC_QID_LSB     = 0;
  localparam int REC_LEN_LSB     = 9;
  localparam int REC_TAG_LSB     = 23;
  localparam int REC_STATUS_LSB  = 39;
  localparam int REC_COUNT_LSB   = 41;
  localparam int REC_FIRST_LSB   = 43;
  localparam int REC_BUFFER0_LSB = 57;
  localparam int REC_BUFFER_SIZE = ADDR_WIDTH + 2;

  // ---------------------------------------------------------------- slice register index
  localparam int REG_COUNTER_BASE = 64;
  localparam int COUNTERS         = 8;

  localparam int COUNT_OK          = 0;
  localparam int COUNT_DROPPED     = 1;
  localparam int COUNT_RETRY_FULL  = 2;
  localparam int COUNT_ERROR       = 3;
  localparam int COUNT_PARKED      = 4;
  localparam int COUNT_REPLAYED    = 5;
  localparam int COUNT_DISCARDED   = 6;
  localparam int COUNT_REQUESTS    = 7;

endpackage
