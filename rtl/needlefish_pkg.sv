// Shared sizes, word layouts and table functions of the prefetch engine.
package needlefish_pkg;

  // SIZES
  localparam int PAGE_BITS = 40;
  localparam int HOST_BITS = 7;
  localparam int WORD_BITS = 48;
  localparam int SIG_BITS = 12;
  localparam int DELTA_BITS = 10;
  localparam int OFFSET_BITS = 9;
  localparam int ROW_BITS = 8;
  localparam int BANK_BITS = 4;
  localparam int MAX_BANKS = 16;
  localparam int WAYS = 4;
  localparam int COUNT_BITS = 4;
  localparam int ENTRY_BITS = 64;
  localparam int REGION_TAG_BITS = 22;
  localparam int SCAN_CHAINS = 16;

  localparam logic [HOST_BITS-1:0] RESERVED_HOST = 7'd127;

  // SLOT KINDS
  typedef enum logic [1:0] {
    SLOT_NONE = 2'd0,
    SLOT_UPDATE = 2'd1,
    SLOT_CONFIG = 2'd2
  } slot_kind_t;

  // Port buffer entry: a bubble, an event or a configuration packet
  typedef struct packed {
    slot_kind_t kind;
    logic [WORD_BITS-1:0] word;
  } port_entry_t;

  // Configuration packet fields
  typedef struct packed {
    logic write;
    logic [7:0] tag;
    logic [15:0] address;
    logic [15:0] wdata;
    logic [31:0] rdata;          // debug data, filled in on the way
    logic error;                 // filled in on the way
  } config_op_t;

  // One slot of an update pair, from the region tracker to the update pipes
  typedef struct packed {
    slot_kind_t kind;
    logic [SIG_BITS-1:0] sig_old;
    logic [DELTA_BITS-1:0] delta;
    logic [SIG_BITS-1:0] sig_new;
    logic [PAGE_BITS-1:0] page;
    logic [HOST_BITS-1:0] host;
    config_op_t config_op;
  } update_slot_t;

  // Walker trigger from an update pipe
  typedef struct packed {
    logic valid;
    logic [SIG_BITS-1:0] sig;
    logic [PAGE_BITS-1:0] page;
    logic [HOST_BITS-1:0] host;
  } trigger_t;

  // Prefetch candidate from a walker
  typedef struct packed {
    logic valid;
    logic [PAGE_BITS-1:0] page;
    logic [HOST_BITS-1:0] host;
  } candidate_t;

  // TABLE FUNCTIONS
  function automatic logic [SIG_BITS-1:0] next_signature(
      input logic [SIG_BITS-1:0] sig,
      input logic [DELTA_BITS-1:0] delta);
    next_signature = {sig[8:0], 3'b000} ^ {2'b00, delta};
  endfunction

  function automatic logic [BANK_BITS-1:0] signature_bank(
      input logic [SIG_BITS-1:0] sig,
      input int banks);
    logic [BANK_BITS-1:0] folded;
    folded = sig[3:0] ^ sig[11:8];
    signature_bank = BANK_BITS'(32'(folded) % banks);
  endfunction

  function automatic logic [ROW_BITS-1:0] signature_row(input logic [SIG_BITS-1:0] sig);
    signature_row = sig[11:4];
  endfunction

  // Pattern entry way fields
  function automatic logic [DELTA_BITS-1:0] way_delta(
      input logic [ENTRY_BITS-1:0] entry,
      input int way);
    way_delta = entry[14*way +: DELTA_BITS];
  endfunction

  function automatic logic [COUNT_BITS-1:0] way_count(
      input logic [ENTRY_BITS-1:0] entry,
      input int way);
    way_count = entry[14*way+DELTA_BITS +: COUNT_BITS];
  endfunction

endpackage
