package pme_pkg;

  // sizing
  localparam int MIG_ENTRIES = 8;
  localparam int SLICES = 4;
  localparam int LANES = 2;

  // access record
  localparam int PAGE_W = 33;
  localparam int LINE_W = 6;
  localparam int REQ_TAG_W = 4;
  localparam int TAG_W = 22;
  localparam int SET_W = 9;
  localparam int FRAME_W = 24;
  localparam int LINES = 64;

  // link and local memory
  localparam int BEAT_W = 256;
  localparam int LINK_TAG_W = 8;
  localparam int LOCAL_CREDITS = 16;
  localparam int DRAIN_CYCLES = 2048;
  localparam int RD_CREDITS = 4;

  // counter SRAMs
  localparam int COUNTER_WORDS = 256;
  localparam int COUNT_W = 8;
  localparam int COUNTER_ADDR_W = 8;
  localparam int WAYS = 4;

  // bank queues: an access can reach a queue up to six accepting edges after the
  // occupancy that decides acc_ready, two lanes each
  localparam int QUEUE_DEPTH = 18;
  localparam int QUEUE_HEADROOM = 12;

  // frame pool
  localparam int POOL_DEPTH = 20;
  localparam int POOL_PUSH_LIMIT = 16;

  typedef enum logic [1:0] {
    VERDICT_PEER = 2'd0,
    VERDICT_PEER_TRACKED = 2'd1,
    VERDICT_LOCAL = 2'd2
  } verdict_t;

  typedef enum logic [1:0] {
    WAY_INVALID = 2'd0,
    WAY_COUNTING = 2'd1,
    WAY_MIGRATING = 2'd2,
    WAY_MIGRATED = 2'd3
  } way_state_t;

  // one way of a counter word; way 2k+1 sits above way 2k in an SRAM word
  typedef struct packed {
    way_state_t state;
    logic [COUNT_W-1:0] count;
    logic [TAG_W-1:0] tag;
  } counter_way_t;

  typedef enum logic [1:0] {
    UPDATE_MIGRATING = 2'd0,
    UPDATE_ABORT = 2'd1,
    UPDATE_RETIRE = 2'd2,
    UPDATE_MIGRATED = 2'd3
  } way_update_t;

endpackage
