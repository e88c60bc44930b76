// Update unit
//
// Packets from completion enter a two-entry input buffer and are processed in order, one per cycle,
// from the cycle after their acceptance. A branch packet writes the L1 through the write port and the
// L2 at the way named by its meta, its allocation or the pseudo-LRU victim, and waits while the lookup
// reads its bank, for eight cycles at most. The unit also keeps the BTB, L2 lookup and hit queue enables,
// runs the invalidate sweep, and writes a noted invalidation when it holds no packet.
module btb_update
  import btb_pkg::*;
#(
  parameter int L1_ENTRIES = 32
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // update channel
  input  logic                        upd_valid,
  output logic                        upd_ready,
  input  logic [1:0]                  upd_op,
  input  logic [ADDR_WIDTH-1:0]       upd_addr,
  input  logic                        upd_taken,
  input  logic [1:0]                  upd_type,
  input  logic [ADDR_WIDTH-1:0]       upd_target,
  input  logic [META_WIDTH-1:0]       upd_meta,

  // configuration
  output logic                        enable,
  output logic                        l2_enable,
  output logic                        hit_queue_enable,
  output logic                        clear,
  output logic                        drop_all,
  output logic                        sweep_active,
  output logic [L2_ADDRESS_WIDTH-1:0] sweep_address,

  // lookup of this cycle
  input  logic [1:0]                  lookup_banks,
  output logic [1:0]                  bank_read,

  // processed update or preload
  output logic                        update_hold,
  output logic [BLOCK_WIDTH-1:0]      update_block,
  output logic [L1_ENTRIES/2-1:0]     update_set,

  // L1 write
  input  logic                        l1_match,
  input  l1_body_t                    l1_body,
  output logic                        update_write,
  output l1_body_t                    update_write_body,

  // L2 write
  output logic [1:0]                  bank_write,
  output logic [1:0]                  write_way,
  output logic [L2_ADDRESS_WIDTH-1:0] write_address,
  output l2_word_t                    write_word,

  // pseudo-LRU
  output logic [L2_SET_WIDTH-1:0]     replace_set,
  input  logic [1:0]                  victim_way,
  output logic                        touch_valid,

  // noted invalidation
  input  logic                        note_valid,
  input  logic                        note_bank,
  input  logic [1:0]                  note_way,
  input  logic [L2_ADDRESS_WIDTH-1:0] note_address,
  output logic [1:0]                  bank_invalidate,
  output logic [1:0]                  invalidate_way,
  output logic [L2_ADDRESS_WIDTH-1:0] invalidate_address
);

  localparam int SETS = L1_ENTRIES / 2;
  localparam int INDEX_BITS = $clog2(SETS);

  logic upd_ready_q;
  logic head_valid_q;
  logic second_valid_q;
  packet_t head_q;
  packet_t second_q;
  logic [SETS-1:0] head_set_q;
  logic [SETS-1:0] second_set_q;
  packet_t incoming;
  logic [SETS-1:0] incoming_set;
  logic accept;
  logic head_load;
  logic second_load;
  logic head_valid_next;
  logic second_valid_next;

  packet_t head;
  logic head_valid;
  logic is_branch;
  logic is_enable;
  logic is_invalidate;
  logic is_preload;
  logic [OFFSET_WIDTH-1:0] branch_offset;
  logic far;
  logic meta_valid;
  logic [1:0] meta_way;
  logic [1:0] meta_counter;
  logic meta_same;
  logic l2_needed;
  logic [1:0] lookup_reads;
  logic conflict;
  logic process_head;
  logic [3:0] wait_q;

  logic [ALLOCATION_ENTRIES-1:0] allocation_valid_q;
  logic [ALLOCATION_ENTRIES-1:0][BLOCK_WIDTH-1:0] allocation_block;
  logic [ALLOCATION_ENTRIES-1:0][1:0] allocation_way;
  logic [ALLOCATION_ENTRIES-1:0] allocation_hit;
  logic [1:0] allocated_way;
  logic allocate;
  logic [1:0] l2_way;
  logic [1:0] l2_counter;
  logic l2_write;

  logic holds;
  logic [1:0] l1_counter;

  logic sets_enable;
  logic sets_l2_enable;
  logic l2_resume;
  logic enable_q;
  logic l2_enable_q;
  logic sets_queue_enable;
  logic queue_enable_load;
  logic queue_enable_q;
  logic sweep_active_q;
  logic [L2_ADDRESS_WIDTH-1:0] sweep_address_q;
  logic sweep_next;

  logic note_valid_q;
  logic note_bank_q;
  logic [1:0] note_way_q;
  logic [L2_ADDRESS_WIDTH-1:0] note_address_q;
  logic invalidate;

  // input buffer
  // The oldest packet always sits in head_q, so its decode and the compares on its block start at a
  // register with no select in front. Its L1 set is decoded at the port and kept beside it.
  assign accept = upd_valid & upd_ready_q;
  assign incoming = {upd_op, upd_addr, upd_taken, upd_type, upd_target, upd_meta};
  assign incoming_set = SETS'(l1_set_select(6'(upd_addr[OFFSET_WIDTH+INDEX_BITS-1:OFFSET_WIDTH]), SETS));

  // A full buffer holds upd_ready low, so a packet never arrives while both entries are valid.
  assign head_load = (process_head & (second_valid_q | accept)) | (~head_valid_q & accept);
  assign second_load = accept & head_valid_q & ~process_head;

  logic head_clk;
  logic second_clk;

  btb_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  btb_clock_gate u_second_gate (
    .clk       (clk),
    .enable    (second_load),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= second_valid_q ? second_q : incoming;
    head_set_q <= second_valid_q ? second_set_q : incoming_set;
  end

  always_ff @(posedge second_clk) begin
    second_q <= incoming;
    second_set_q <= incoming_set;
  end

  // decode of the head packet
  assign head = head_q;
  assign head_valid = head_valid_q;
  assign is_branch = head.op == OP_BRANCH;
  assign is_enable = head.op == OP_ENABLE;
  assign is_invalidate = head.op == OP_INVALIDATE;
  assign is_preload = head.op == OP_PRELOAD;
  assign update_block = head.addr[ADDR_WIDTH-1:OFFSET_WIDTH];
  assign update_set = head_set_q;
  assign branch_offset = head.addr[OFFSET_WIDTH-1:0];
  assign far = head.target[ADDR_WIDTH-1:ADDR_WIDTH-8] != head.addr[ADDR_WIDTH-1:ADDR_WIDTH-8];
  assign meta_valid = head.meta[8];
  assign meta_way = head.meta[7:6];
  assign meta_counter = head.meta[5:4];
  assign meta_same = meta_valid & (head.meta[3:0] == branch_offset);
  assign l2_needed = is_branch & ~far & (head.taken | meta_same);

  // bank conflict with the lookup of this cycle
  assign lookup_reads = lookup_banks;
  assign conflict = l2_needed & lookup_reads[update_block[0]] & (wait_q != 4'd8);
  assign process_head = head_valid & ~sweep_active_q & ~conflict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_q <= '0;
    end else if (process_head) begin
      wait_q <= '0;
    end else if (head_valid & ~sweep_active_q) begin
      wait_q <= wait_q + 4'd1;
    end
  end

  // L2 way and counter
  for (genvar i = 0; i < ALLOCATION_ENTRIES; i++) begin : g_allocation_match
    assign allocation_hit[i] = allocation_valid_q[i] & (allocation_block[i] == update_block);
  end

  always_comb begin
    allocated_way = '0;
    for (int i = 0; i < ALLOCATION_ENTRIES; i++) begin
      allocated_way = allocated_way | ({2{allocation_hit[i]}} & allocation_way[i]);
    end
  end

  always_comb begin
    // A taken branch that is not the block's stored one replaces it in the same way.
    if (meta_same) begin
      l2_way = meta_way;
      l2_counter = head.taken ? counter_up(meta_counter) : counter_down(meta_counter);
    end else if (meta_valid) begin
      l2_way = meta_way;
      l2_counter = 2'd2;
    end else begin
      l2_way = (|allocation_hit) ? allocated_way : victim_way;
      l2_counter = 2'd2;
    end
  end

  assign l2_write = process_head & l2_needed;
  assign allocate = l2_write & ~meta_valid & ~(|allocation_hit);

  assign bank_write[0] = l2_write & ~update_block[0];
  assign bank_write[1] = l2_write & update_block[0];
  assign write_way = l2_way;
  assign write_address = update_block[L2_ADDRESS_WIDTH:1];
  assign write_word = {1'b1, l2_tag(update_block[BLOCK_WIDTH-1:9]), branch_offset, head.branch_type, l2_counter, head.target[L2_TARGET_WIDTH-1:0]};

  // A lookup skips a bank that a waiting update has taken.
  assign bank_read = lookup_reads & ~bank_write;

  assign replace_set = update_block[L2_SET_WIDTH-1:0];
  assign touch_valid = l2_write;

  // allocation record, oldest out
  logic allocation_clk;

  btb_clock_gate u_allocation_gate (
    .clk       (clk),
    .enable    (allocate),
    .scan_en   (scan_en),
    .gated_clk (allocation_clk)
  );

  always_ff @(posedge allocation_clk) begin
    allocation_block <= {allocation_block[ALLOCATION_ENTRIES-2:0], update_block};
    allocation_way <= {allocation_way[ALLOCATION_ENTRIES-2:0], victim_way};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocation_valid_q <= '0;
    end else if (clear) begin
      allocation_valid_q <= '0;
    end else if (allocate) begin
      allocation_valid_q <= {allocation_valid_q[ALLOCATION_ENTRIES-2:0], 1'b1};
    end
  end

  // L1 write
  assign holds = l1_match & (l1_body.branch.offset == branch_offset);
  assign update_hold = process_head & (is_branch | is_preload);
  assign update_write = update_hold & (is_preload | holds | head.taken);

  always_comb begin
    if (is_preload) begin
      l1_counter = 2'd3;
    end else if (holds) begin
      l1_counter = head.taken ? counter_up(l1_body.branch.counter) : counter_down(l1_body.branch.counter);
    end else begin
      l1_counter = 2'd2;
    end
  end

  always_comb begin
    update_write_body.branch = {branch_offset, head.branch_type, l1_counter, head.target};
    if (l2_needed) begin
      update_write_body.l2_valid = 1'b1;
      update_write_body.l2_way = l2_way;
    end else if (is_preload | far) begin
      update_write_body.l2_valid = 1'b0;
      update_write_body.l2_way = 2'd0;
    end else begin
      update_write_body.l2_valid = l1_body.l2_valid;
      update_write_body.l2_way = l1_body.l2_way;
    end
  end

  // configuration
  // The branch type field selects the setting of an enable packet; selector 3 changes nothing.
  // Turning L2 lookups back on also invalidates everything, since updates made while they were off
  // can leave copies of one branch in several ways of a set.
  assign sets_enable = is_enable & (head.branch_type == SETTING_BTB);
  assign sets_l2_enable = is_enable & (head.branch_type == SETTING_L2_LOOKUP);
  assign sets_queue_enable = is_enable & (head.branch_type == SETTING_HIT_QUEUE);
  assign l2_resume = sets_l2_enable & head.taken;
  assign clear = process_head & (is_invalidate | l2_resume);
  assign drop_all = process_head & (is_enable | is_invalidate);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
    end else if (process_head & sets_enable) begin
      enable_q <= head.taken;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_enable_q <= 1'b1;
    end else if (process_head & sets_l2_enable) begin
      l2_enable_q <= head.taken;
    end
  end

  // hit queue enable
  // This register was added in metal on a spare flip-flop, whose clock gate takes the load enable
  // and whose data input takes reset or the packet's outcome, so it is written in that form.
  assign queue_enable_load = ~rst_n | (process_head & sets_queue_enable);

  always_ff @(posedge clk) begin
    if (queue_enable_load) begin
      queue_enable_q <= ~rst_n | head.taken;
    end
  end

  assign enable = enable_q;
  assign l2_enable = l2_enable_q;
  assign hit_queue_enable = queue_enable_q;

  // invalidate sweep, also after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active_q <= 1'b1;
      sweep_address_q <= '0;
    end else if (clear) begin
      sweep_active_q <= 1'b1;
      sweep_address_q <= '0;
    end else if (sweep_active_q) begin
      sweep_active_q <= ~(&sweep_address_q);
      sweep_address_q <= sweep_address_q + 8'd1;
    end
  end

  assign sweep_active = sweep_active_q;
  assign sweep_address = sweep_address_q;

  // noted invalidation
  assign invalidate = note_valid_q & ~head_valid_q & ~second_valid_q & ~sweep_active_q & ~lookup_reads[note_bank_q];
  assign bank_invalidate[0] = invalidate & ~note_bank_q;
  assign bank_invalidate[1] = invalidate & note_bank_q;
  assign invalidate_way = note_way_q;
  assign invalidate_address = note_address_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      note_valid_q <= 1'b0;
    end else if (clear | invalidate) begin
      note_valid_q <= 1'b0;
    end else if (note_valid) begin
      note_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (note_valid & ~note_valid_q) begin
      note_bank_q <= note_bank;
      note_way_q <= note_way;
      note_address_q <= note_address;
    end
  end

  // buffer occupancy and ready
  assign head_valid_next = head_valid_q ? (~process_head | second_valid_q | accept) : accept;
  assign second_valid_next = second_valid_q ? ~process_head : second_load;
  assign sweep_next = clear | (sweep_active_q & ~(&sweep_address_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
      upd_ready_q <= 1'b0;
    end else begin
      head_valid_q <= head_valid_next;
      second_valid_q <= second_valid_next;
      upd_ready_q <= ~(head_valid_next & second_valid_next) & ~sweep_next;
    end
  end

  assign upd_ready = upd_ready_q;

endmodule
