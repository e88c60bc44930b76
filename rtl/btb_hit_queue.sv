// Hit queue
//
// Sixteen fully associative entries hold L2 hits that arrived after fetch had passed their block.
// Every entry is compared with the fetch block for a prediction and with the blocks of the two
// inserts and of the processed update. An age matrix orders the entries, so an insert takes the entry
// of its own block, else an empty entry, else the oldest one, and becomes the youngest.
module btb_hit_queue
  import btb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    clear,
  input  logic                    enable,

  // fetch match
  input  logic [BLOCK_WIDTH-1:0]  fetch_block,
  input  logic [OFFSET_WIDTH-1:0] fetch_offset,
  output logic                    hit,
  output queue_body_t             hit_body,
  input  logic                    move_granted,

  // inserts of one decision, even bank first
  input  logic [PAIR_WIDTH-1:0]   insert_pair,
  input  logic                    insert_even_valid,
  input  queue_body_t             insert_even_body,
  input  logic                    insert_odd_valid,
  input  queue_body_t             insert_odd_body,

  // removal by a processed update or preload
  input  logic                    remove_valid,
  input  logic [BLOCK_WIDTH-1:0]  remove_block
);

  localparam int N = QUEUE_ENTRIES;

  logic [N-1:0] entry_valid;
  logic [N-1:0][BLOCK_WIDTH-1:0] entry_block;
  queue_body_t [N-1:0] entry_body;

  // older_than[i][j]: entry j is older than entry i
  logic [N-1:0][N-1:0] older_than;

  logic [N-1:0] fetch_hit;
  logic [N-1:0] pair_match;
  logic [N-1:0] even_match;
  logic [N-1:0] odd_match;
  logic [N-1:0] remove_match;
  logic [N-1:0] empty;
  logic [N-1:0] even_empty;
  logic [N-1:0] odd_empty;
  logic [N-1:0] oldest;
  logic [N-1:0] odd_oldest;
  logic [N-1:0] even_choice;
  logic [N-1:0] odd_choice;
  logic [N-1:0] excluded;
  logic [N-1:0] even_write;
  logic [N-1:0] odd_write;
  logic [N-1:0] entry_remove;

  // compares
  for (genvar i = 0; i < N; i++) begin : g_compare
    assign fetch_hit[i] = enable & entry_valid[i] & (entry_block[i] == fetch_block) & (entry_body[i].branch.offset >= fetch_offset);
    assign pair_match[i] = entry_valid[i] & (entry_block[i][BLOCK_WIDTH-1:1] == insert_pair);
    assign even_match[i] = pair_match[i] & ~entry_block[i][0];
    assign odd_match[i] = pair_match[i] & entry_block[i][0];
    assign remove_match[i] = entry_valid[i] & (entry_block[i] == remove_block);
  end

  // fetch hit, at most one since a block has one entry
  always_comb begin
    hit_body = '0;
    for (int i = 0; i < N; i++) begin
      hit_body = hit_body | ({$bits(queue_body_t){fetch_hit[i]}} & entry_body[i]);
    end
  end

  assign hit = |fetch_hit;

  // Only valid entries take part, so the unreset age bits of empty entries never matter.
  assign empty = ~entry_valid;
  assign excluded = insert_even_valid ? even_choice : '0;

  for (genvar i = 0; i < N; i++) begin : g_oldest
    assign oldest[i] = entry_valid[i] & ~(|(entry_valid & older_than[i]));
    assign odd_oldest[i] = entry_valid[i] & ~excluded[i] & ~(|(entry_valid & ~excluded & older_than[i]));
  end

  // first empty entry for each insert
  always_comb begin
    even_empty = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (empty[i]) begin
        even_empty = '0;
        even_empty[i] = 1'b1;
      end
    end
  end

  always_comb begin
    odd_empty = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (empty[i] & ~excluded[i]) begin
        odd_empty = '0;
        odd_empty[i] = 1'b1;
      end
    end
  end

  // entry choice on the queue as it stood at the start of the cycle
  always_comb begin
    if (|even_match) begin
      even_choice = even_match;
    end else if (|empty) begin
      even_choice = even_empty;
    end else begin
      even_choice = oldest;
    end
  end

  always_comb begin
    if (|(odd_match & ~excluded)) begin
      odd_choice = odd_match & ~excluded;
    end else if (|odd_empty) begin
      odd_choice = odd_empty;
    end else begin
      odd_choice = odd_oldest;
    end
  end

  assign even_write = insert_even_valid ? even_choice : '0;
  assign odd_write = insert_odd_valid ? odd_choice : '0;
  assign entry_remove = ({N{move_granted}} & fetch_hit) | ({N{remove_valid}} & remove_match);

  // entries
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic entry_clk;
    logic valid_q;
    logic [BLOCK_WIDTH-1:0] block_q;
    queue_body_t body_q;

    // Only an insert opens the entry's gate. The valid bit runs on the free clock, so the late
    // removal terms (a queue move or an update of the block) reach a flop input and not a gate enable.
    btb_clock_gate u_gate (
      .clk       (clk),
      .enable    (even_write[i] | odd_write[i]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    // An insert wins over a removal of the same entry.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else if (clear) begin
        valid_q <= 1'b0;
      end else if (even_write[i] | odd_write[i]) begin
        valid_q <= 1'b1;
      end else if (entry_remove[i]) begin
        valid_q <= 1'b0;
      end
    end

    always_ff @(posedge entry_clk) begin
      if (even_write[i]) begin
        block_q <= {insert_pair, 1'b0};
        body_q <= insert_even_body;
      end else if (odd_write[i]) begin
        block_q <= {insert_pair, 1'b1};
        body_q <= insert_odd_body;
      end
    end

    assign entry_valid[i] = valid_q;
    assign entry_block[i] = block_q;
    assign entry_body[i] = body_q;
  end

  // age matrix, the odd insert written last
  logic age_clk;

  btb_clock_gate u_age_gate (
    .clk       (clk),
    .enable    (insert_even_valid | insert_odd_valid),
    .scan_en   (scan_en),
    .gated_clk (age_clk)
  );

  for (genvar i = 0; i < N; i++) begin : g_age_row
    for (genvar j = 0; j < N; j++) begin : g_age_column
      if (i < j) begin : g_pair
        logic older_q;

        always_ff @(posedge age_clk) begin
          if (odd_write[j]) begin
            older_q <= 1'b1;
          end else if (odd_write[i]) begin
            older_q <= 1'b0;
          end else if (even_write[j]) begin
            older_q <= 1'b1;
          end else if (even_write[i]) begin
            older_q <= 1'b0;
          end
        end

        assign older_than[j][i] = older_q;
        assign older_than[i][j] = ~older_q;
      end else if (i == j) begin : g_self
        assign older_than[i][j] = 1'b0;
      end
    end
  end

endmodule
