// Shared widths, formats and helpers of the branch target buffer
package btb_pkg;

  // address fields of va[47:1]
  localparam int ADDR_WIDTH = 47;
  localparam int BLOCK_WIDTH = 43;
  localparam int PAIR_WIDTH = 42;
  localparam int OFFSET_WIDTH = 4;
  localparam int SEQ_WIDTH = 4;
  localparam int META_WIDTH = 9;

  // second level
  localparam int L2_WAYS = 4;
  localparam int L2_SET_WIDTH = 9;
  localparam int L2_ADDRESS_WIDTH = 8;
  localparam int L2_WORD_WIDTH = 64;
  localparam int L2_TAG_WIDTH = 16;
  localparam int L2_TARGET_WIDTH = 39;

  // small tables
  localparam int QUEUE_ENTRIES = 16;
  localparam int FLIGHT_ENTRIES = 3;
  localparam int ALLOCATION_ENTRIES = 4;

  // update channel operations
  localparam logic [1:0] OP_BRANCH = 2'd0;
  localparam logic [1:0] OP_ENABLE = 2'd1;
  localparam logic [1:0] OP_INVALIDATE = 2'd2;
  localparam logic [1:0] OP_PRELOAD = 2'd3;

  // setting selected by the branch type field of an enable packet
  localparam logic [1:0] SETTING_BTB = 2'd0;
  localparam logic [1:0] SETTING_L2_LOOKUP = 2'd1;
  localparam logic [1:0] SETTING_HIT_QUEUE = 2'd2;

  localparam logic [1:0] TYPE_CONDITIONAL = 2'd0;

  // branch held by an L1 entry, a queue entry or an L2 word
  typedef struct packed {
    logic [OFFSET_WIDTH-1:0] offset;
    logic [1:0] branch_type;
    logic [1:0] counter;
    logic [ADDR_WIDTH-1:0] target;
  } branch_t;

  // L1 entry without valid and tag
  typedef struct packed {
    branch_t branch;
    logic l2_valid;
    logic [1:0] l2_way;
  } l1_body_t;

  // queue entry without valid and block
  typedef struct packed {
    branch_t branch;
    logic [1:0] l2_way;
  } queue_body_t;

  // SRAM word
  typedef struct packed {
    logic valid;
    logic [L2_TAG_WIDTH-1:0] tag;
    logic [OFFSET_WIDTH-1:0] offset;
    logic [1:0] branch_type;
    logic [1:0] counter;
    logic [L2_TARGET_WIDTH-1:0] target;
  } l2_word_t;

  // registered compare result of one bank
  typedef struct packed {
    logic hit;
    logic [1:0] way;
    logic [OFFSET_WIDTH-1:0] offset;
    logic [1:0] branch_type;
    logic [1:0] counter;
    logic [L2_TARGET_WIDTH-1:0] target;
    logic multiple;
    logic [1:0] last_way;
  } l2_hit_t;

  // packet on the prediction port
  typedef struct packed {
    logic [SEQ_WIDTH-1:0] seq;
    logic [ADDR_WIDTH-1:0] addr;
    logic taken;
    logic [OFFSET_WIDTH-1:0] offset;
    logic [ADDR_WIDTH-1:0] target;
    logic overrides;
    logic [META_WIDTH-1:0] meta;
  } prediction_t;

  // in-flight record entry
  typedef struct packed {
    logic [SEQ_WIDTH-1:0] seq;
    logic [BLOCK_WIDTH-1:0] block;
    logic [OFFSET_WIDTH-1:0] entry_offset;
    logic [ADDR_WIDTH-1:0] next_addr;
    logic l1_only;
  } flight_t;

  // packet on the update channel
  typedef struct packed {
    logic [1:0] op;
    logic [ADDR_WIDTH-1:0] addr;
    logic taken;
    logic [1:0] branch_type;
    logic [ADDR_WIDTH-1:0] target;
    logic [META_WIDTH-1:0] meta;
  } packet_t;

  // L2 tag: fold of va[47:14]
  function automatic logic [L2_TAG_WIDTH-1:0] l2_tag(input logic [33:0] upper);
    l2_tag = upper[15:0] ^ upper[31:16] ^ {14'b0, upper[33:32]};
  endfunction

  // One-hot L1 set of a raw index: the raw index, less the set count when it reaches it
  function automatic logic [63:0] l1_set_select(input logic [5:0] raw, input int sets);
    for (int j = 0; j < 64; j++) begin
      l1_set_select[j] = (j < sets) && ((raw == 6'(j)) || (raw == 6'(j + sets)));
    end
  endfunction

  function automatic logic predicted_taken(input logic [1:0] branch_type, input logic counter_high);
    predicted_taken = (branch_type != TYPE_CONDITIONAL) | counter_high;
  endfunction

  function automatic logic [1:0] counter_up(input logic [1:0] counter);
    counter_up = (counter == 2'd3) ? 2'd3 : counter + 2'd1;
  endfunction

  function automatic logic [1:0] counter_down(input logic [1:0] counter);
    counter_down = (counter == 2'd0) ? 2'd0 : counter - 2'd1;
  endfunction

endpackage
