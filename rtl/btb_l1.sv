// First-level table
//
// The L1 holds two ways of L1_ENTRIES/2 sets in flip-flops, each entry behind its own clock gate.
// The predictor reads the set of fetch_addr_q through a one-hot select, and three more compare ports
// find the way of an update, an even refill and an odd refill. One write per cycle is taken in the
// order update, refill, queue move, and it goes to the way that holds the block, else to the LRU way.
module btb_l1
  import btb_pkg::*;
#(
  parameter int L1_ENTRIES = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     clear,

  // predictor read port
  input  logic [L1_ENTRIES/2-1:0]  fetch_set,
  input  logic [BLOCK_WIDTH-1:0]   fetch_block,
  output logic [1:0]               fetch_match,
  output l1_body_t [1:0]           fetch_body,

  // LRU touch and queue move of the loop
  input  logic                     touch_valid,
  input  logic                     touch_way,
  input  logic                     move_request,
  input  queue_body_t              move_body,
  output logic                     move_granted,

  // update port
  input  logic [BLOCK_WIDTH-1:0]   update_block,
  input  logic [L1_ENTRIES/2-1:0]  update_set,
  output logic                     update_match,
  output l1_body_t                 update_body,
  input  logic                     update_hold,
  input  logic                     update_write,
  input  l1_body_t                 update_write_body,

  // refill port
  input  logic                     refill_valid,
  input  logic                     refill_bank,
  input  logic [PAIR_WIDTH-1:0]    refill_pair,
  input  l1_body_t                 refill_body
);

  localparam int SETS = L1_ENTRIES / 2;
  localparam int INDEX_BITS = $clog2(SETS);
  localparam bit FOLDED = (1 << INDEX_BITS) != SETS;
  localparam int TAG_LOW = FOLDED ? 0 : INDEX_BITS;
  localparam int TAG_WIDTH = BLOCK_WIDTH - TAG_LOW;

  // compare ports: fetch, update, even refill, odd refill
  localparam int PORTS = 4;
  localparam int PORT_FETCH = 0;
  localparam int PORT_UPDATE = 1;
  localparam int PORT_EVEN = 2;
  localparam int PORT_ODD = 3;

  logic [L1_ENTRIES-1:0] entry_valid;
  logic [L1_ENTRIES-1:0][TAG_WIDTH-1:0] entry_tag;
  l1_body_t [L1_ENTRIES-1:0] entry_body;
  logic [SETS-1:0] lru_q;

  logic [PORTS-1:0][BLOCK_WIDTH-1:0] port_block;
  logic [PORTS-1:0][SETS-1:0] port_set;
  logic [PORTS-1:0][1:0] port_match;
  l1_body_t [PORTS-1:0][1:0] port_way_body;
  logic [PORTS-1:0] port_lru;
  logic [PORTS-1:0] port_write_way;

  logic update_fire;
  logic refill_fire;
  logic move_fire;
  logic write_fire;
  logic [SETS-1:0] refill_set;
  logic refill_way;
  logic [SETS-1:0] write_set;
  logic write_way;
  logic [TAG_WIDTH-1:0] write_tag;
  l1_body_t write_body;
  logic [L1_ENTRIES-1:0] entry_write;
  logic clear_all;

  // port blocks and sets
  assign port_block[PORT_FETCH] = fetch_block;
  assign port_block[PORT_UPDATE] = update_block;
  assign port_block[PORT_EVEN] = {refill_pair, 1'b0};
  assign port_block[PORT_ODD] = {refill_pair, 1'b1};

  assign port_set[PORT_FETCH] = fetch_set;
  assign port_set[PORT_UPDATE] = update_set;
  assign port_set[PORT_EVEN] = SETS'(l1_set_select(6'({refill_pair[INDEX_BITS-2:0], 1'b0}), SETS));
  assign port_set[PORT_ODD] = SETS'(l1_set_select(6'({refill_pair[INDEX_BITS-2:0], 1'b1}), SETS));

  // compare ports
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar w = 0; w < 2; w++) begin : g_way
      logic way_valid;
      logic [TAG_WIDTH-1:0] way_tag;
      l1_body_t way_body;

      always_comb begin
        way_valid = 1'b0;
        way_tag = '0;
        way_body = '0;
        for (int j = 0; j < SETS; j++) begin
          way_valid = way_valid | (port_set[p][j] & entry_valid[w*SETS+j]);
          way_tag = way_tag | ({TAG_WIDTH{port_set[p][j]}} & entry_tag[w*SETS+j]);
          way_body = way_body | ({$bits(l1_body_t){port_set[p][j]}} & entry_body[w*SETS+j]);
        end
      end

      assign port_way_body[p][w] = way_body;
      assign port_match[p][w] = way_valid & (way_tag == port_block[p][BLOCK_WIDTH-1:TAG_LOW]);
    end

    assign port_lru[p] = |(port_set[p] & lru_q);
    assign port_write_way[p] = ~port_match[p][0] & (port_match[p][1] | port_lru[p]);
  end

  // read results
  assign fetch_match = port_match[PORT_FETCH];
  assign fetch_body = port_way_body[PORT_FETCH];
  assign update_match = |port_match[PORT_UPDATE];
  assign update_body = port_match[PORT_UPDATE][1] ? port_way_body[PORT_UPDATE][1] : port_way_body[PORT_UPDATE][0];

  // write port arbitration
  assign update_fire = update_hold & update_write;
  assign refill_fire = ~update_hold & refill_valid;
  assign move_fire = ~update_hold & ~refill_valid & move_request;
  assign write_fire = update_fire | refill_fire | move_fire;
  assign move_granted = move_fire;

  assign refill_set = refill_bank ? port_set[PORT_ODD] : port_set[PORT_EVEN];
  assign refill_way = refill_bank ? port_write_way[PORT_ODD] : port_write_way[PORT_EVEN];

  assign write_set = update_fire ? port_set[PORT_UPDATE] : refill_fire ? refill_set : fetch_set;
  assign write_way = update_fire ? port_write_way[PORT_UPDATE] : refill_fire ? refill_way : port_write_way[PORT_FETCH];

  // write data
  always_comb begin
    if (update_fire) begin
      write_tag = update_block[BLOCK_WIDTH-1:TAG_LOW];
      write_body = update_write_body;
    end else if (refill_fire) begin
      write_tag = refill_bank ? port_block[PORT_ODD][BLOCK_WIDTH-1:TAG_LOW] : port_block[PORT_EVEN][BLOCK_WIDTH-1:TAG_LOW];
      write_body = refill_body;
    end else begin
      write_tag = fetch_block[BLOCK_WIDTH-1:TAG_LOW];
      write_body = {move_body.branch, 1'b1, move_body.l2_way};
    end
  end

  assign clear_all = clear | ~rst_n;

  // entries
  for (genvar w = 0; w < 2; w++) begin : g_way
    for (genvar j = 0; j < SETS; j++) begin : g_set
      logic entry_clk;
      logic valid_q;
      logic [TAG_WIDTH-1:0] tag_q;
      l1_body_t body_q;

      assign entry_write[w*SETS+j] = write_fire & write_set[j] & (write_way == 1'(w));

      btb_clock_gate u_gate (
        .clk       (clk),
        .enable    (entry_write[w*SETS+j] | clear_all),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        if (!rst_n) begin
          valid_q <= 1'b0;
        end else begin
          valid_q <= ~clear;
        end
      end

      always_ff @(posedge entry_clk) begin
        tag_q <= write_tag;
        body_q <= write_body;
      end

      assign entry_valid[w*SETS+j] = valid_q;
      assign entry_tag[w*SETS+j] = tag_q;
      assign entry_body[w*SETS+j] = body_q;
    end
  end

  // LRU bits
  logic lru_clk;
  logic [SETS-1:0] lru_d;

  btb_clock_gate u_lru_gate (
    .clk       (clk),
    .enable    (write_fire | touch_valid | clear_all),
    .scan_en   (scan_en),
    .gated_clk (lru_clk)
  );

  // A write sets the LRU bit over a touch of the same set.
  always_comb begin
    for (int j = 0; j < SETS; j++) begin
      if (write_fire & write_set[j]) begin
        lru_d[j] = ~write_way;
      end else if (touch_valid & fetch_set[j]) begin
        lru_d[j] = ~touch_way;
      end else begin
        lru_d[j] = lru_q[j];
      end
    end
  end

  always_ff @(posedge lru_clk) begin
    if (!rst_n) begin
      lru_q <= '0;
    end else if (clear) begin
      lru_q <= '0;
    end else begin
      lru_q <= lru_d;
    end
  end

endmodule
