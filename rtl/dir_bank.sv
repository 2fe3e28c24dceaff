// ---------------------------------------------------------------------------
// dir_bank.sv  Directory bank: two ways, SEC-DED, write buffer
// ---------------------------------------------------------------------------

module dir_bank
  import dnc_pkg::*;
#(
  parameter int BANK      = 0,
  parameter int DIR_BANKS = 16
) (
  input  logic              clk,
  input  logic              rst,

  // Request from the hub
  input  logic              req_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DREQ_W-1:0] req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic              nearly_full,

  // Result register
  output logic              ret_valid,
  output logic [63:0]       ret_data,

  // Initial walk, errors and counters
  output logic              walk_done,
  output logic              unc_event,
  output logic [8:0]        unc_where,
  output logic [15:0]       cnt_corr,
  output logic [15:0]       cnt_unc,
  input  logic              cnt_clear
);

  localparam int TAG_W   = 15;
  localparam int REQ_LOW = Q_LINE + 3;

  // Slices held by this bank, told apart by tag bit 14 (line bit 3)
  localparam logic [3:0] SLICE_LOW  = 4'(BANK);
  localparam logic [3:0] SLICE_HIGH = (BANK + DIR_BANKS < 16) ? 4'(BANK + DIR_BANKS) : 4'(BANK);

  // Write buffer depth and the fill that raises nearly_full. One more
  // insert can arrive after the flag rises, before the hub stops granting.
  localparam int WB_DEPTH = 2;
  localparam int WB_LIMIT = 1;

  typedef struct packed {
    logic [1:0]  op;
    logic        way;
    logic [7:0]  set;
    logic [2:0]  fields;
    logic        full;
    logic [31:0] sharer_mask;
    logic [63:0] data;
  } stage_t;

  // One entry holds the words of both ways of a set, each with its own
  // write bit, because a request can update one way and scrub the other.
  typedef struct packed {
    logic [7:0]       set;
    logic [1:0]       write;
    logic [1:0][63:0] word;
  } wb_entry_t;

  // -------------------------------------------------------------------------
  // Initial walk
  // -------------------------------------------------------------------------

  logic       walk;
  logic [7:0] walk_set;
  logic       walk_last;

  assign walk      = ~walk_done;
  assign walk_last = walk & (walk_set == 8'hFF);

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_set  <= 8'd0;
      walk_done <= 1'b0;
    end else if (walk) begin
      walk_set  <= walk_set + 8'd1;
      walk_done <= walk_last;
    end
  end

  // -------------------------------------------------------------------------
  // Cycle 2: bank input register, macro address and enable
  // -------------------------------------------------------------------------

  logic                    in_valid;
  logic [DREQ_W-1:REQ_LOW] in_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid;
    end
  end

  cg_reg #(
    .WIDTH (DREQ_W - REQ_LOW)
  ) u_in_req (
    .clk     (clk),
    .en      (req_valid),
    .d       (req_data[DREQ_W-1:REQ_LOW]),
    .q       (in_req)
  );

  logic [7:0]   in_set;
  logic [14:0]  in_tag;
  logic [1:0]   in_op;
  logic [3:0]   in_fields;
  logic         in_limit;
  logic [63:0]  in_wdata;
  logic [31:0]  in_smask;
  stage_t       s2;

  assign in_set    = in_req[Q_LINE+4 +: 8];
  assign in_tag    = {in_req[Q_LINE+3], in_req[Q_LINE+12 +: 14]};
  assign in_op     = in_req[Q_OP +: 2];
  assign in_fields = in_req[Q_FIELDS +: 4];
  assign in_limit  = in_req[Q_LIMIT];
  assign in_wdata  = in_req[Q_WDATA +: 64];
  assign in_smask  = in_req[Q_SMASK +: 32];

  // Request fields as the later cycles use them
  always_comb begin
    s2.op          = in_op;
    s2.way         = in_req[Q_WAY];
    s2.set         = in_set;
    s2.fields      = in_fields[2:0];
    s2.full        = &in_fields & ~in_limit;
    s2.sharer_mask = in_fields[3] ? (in_limit ? in_smask : '1) : '0;
    s2.data        = in_wdata;
    if (!in_op[1]) begin
      s2.data[E_TAG +: TAG_W] = in_tag;
    end
  end

  // Write buffer head, drained when no request takes the macros
  wb_entry_t           wb_entry [WB_DEPTH];
  logic [WB_DEPTH-1:0] wb_valid;
  logic                drain;

  assign drain = walk_done & ~in_valid & wb_valid[0];

  // Both ways read for a request, written by a drain as its entry says
  logic [7:0]   ram_addr;
  logic [63:0]  ram_rdata [2];

  always_comb begin
    if (walk) begin
      ram_addr = walk_set;
    end else if (in_valid) begin
      ram_addr = s2.set;
    end else begin
      ram_addr = wb_entry[0].set;
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_way
    logic ram_ce;
    logic ram_we;

    assign ram_ce = walk | in_valid | (drain & wb_entry[0].write[w]);
    assign ram_we = walk | (drain & wb_entry[0].write[w]);

    sram_dir_way u_ram (
      .clk   (clk),
      .ce    (ram_ce),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (walk ? '0 : wb_entry[0].word[w]),
      .rdata (ram_rdata[w])
    );
  end

  // -------------------------------------------------------------------------
  // Cycle 3: macro read, pending words of the set, syndromes
  // -------------------------------------------------------------------------

  logic   s3_valid;
  stage_t s3;
  logic   s4_valid;
  stage_t s4;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= in_valid;
    end
  end

  cg_reg #(
    .WIDTH ($bits(stage_t))
  ) u_s3 (
    .clk     (clk),
    .en      (in_valid),
    .d       (s2),
    .q       (s3)
  );

  // The buffer is searched here, so every word drained while this request
  // is in cycles 3 and 4 is still found and no shadow register is needed.
  // A raw write in cycle 4 is found too, because its word is known. The
  // update of a normal write in cycle 4 is merged in cycle 4.
  logic [WB_DEPTH-1:0] wb_same_set;
  logic                ahead_same_set;
  logic                ahead_raw;

  for (genvar k = 0; k < WB_DEPTH; k++) begin : g_wb_set
    assign wb_same_set[k] = wb_valid[k] & (wb_entry[k].set == s3.set);
  end

  assign ahead_same_set = s4_valid & (s4.set == s3.set);
  assign ahead_raw      = ahead_same_set & (s4.op == DOP_RAW_WRITE);

  logic [63:0] w3_word [2];
  logic [7:0]  w3_syn  [2];

  for (genvar w = 0; w < 2; w++) begin : g_c3
    logic [WB_DEPTH:0] match;
    logic [WB_DEPTH:0] pick;
    logic [63:0]       fwd_word;
    logic [7:0]        check;

    // Newest match first: the raw write ahead, then the buffer's tail end
    for (genvar k = 0; k < WB_DEPTH; k++) begin : g_match
      assign match[k] = wb_same_set[k] & wb_entry[k].write[w];
    end
    assign match[WB_DEPTH] = ahead_raw & (s4.way == w);

    always_comb begin
      for (int k = 0; k <= WB_DEPTH; k++) begin
        pick[k] = match[k] & ~|(match >> (k + 1));
      end
    end

    always_comb begin
      fwd_word = pick[WB_DEPTH] ? s4.data : '0;
      for (int k = 0; k < WB_DEPTH; k++) begin
        fwd_word = fwd_word | ({64{pick[k]}} & wb_entry[k].word[w]);
      end
    end

    assign w3_word[w] = |match ? fwd_word : ram_rdata[w];

    secded_enc u_enc (
      .data  (w3_word[w][55:0]),
      .check (check)
    );

    assign w3_syn[w] = check ^ w3_word[w][63:56];
  end

  // -------------------------------------------------------------------------
  // Cycle 4: correction, merge, hit, victim, result register
  // -------------------------------------------------------------------------

  logic [63:0] w4_word [2];
  logic [7:0]  w4_syn  [2];
  logic        w4_ahead_same_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid          <= 1'b0;
      w4_ahead_same_set <= 1'b0;
    end else begin
      s4_valid          <= s3_valid;
      w4_ahead_same_set <= s3_valid & ahead_same_set;
    end
  end

  cg_reg #(
    .WIDTH ($bits(stage_t))
  ) u_s4 (
    .clk     (clk),
    .en      (s3_valid),
    .d       (s3),
    .q       (s4)
  );

  for (genvar w = 0; w < 2; w++) begin : g_w4
    cg_reg #(
      .WIDTH (72)
    ) u_w4 (
      .clk     (clk),
      .en      (s3_valid),
      .d       ({w3_syn[w], w3_word[w]}),
      .q       ({w4_syn[w], w4_word[w]})
    );
  end

  // What the previous request inserted for this set: a normal write, whose
  // entry is in the result register and check bits in last_check, and
  // scrubs, whose value this request has corrected alike.
  logic       last_write;
  logic       last_way;
  logic [7:0] last_check;
  logic [1:0] last_scrub;

  logic [63:0]        fixed_word [2];
  logic [ENTRY_W-1:0] entry [2];
  logic [1:0]         ahead;
  logic [1:0]         ahead_clean;
  logic [1:0]         poison;
  logic [1:0]         fixed;
  logic [1:0]         used;
  logic [1:0]         hit;
  logic [1:0]         state [2];

  for (genvar w = 0; w < 2; w++) begin : g_c4
    logic dec_fixed;
    logic dec_unc;

    secded_dec u_dec (
      .word          (w4_word[w]),
      .syndrome      (w4_syn[w]),
      .word_out      (fixed_word[w]),
      .corrected     (dec_fixed),
      .uncorrectable (dec_unc)
    );

    assign ahead[w]       = w4_ahead_same_set & last_write & (last_way == w);
    assign ahead_clean[w] = w4_ahead_same_set & last_scrub[w];
    assign entry[w]       = ahead[w] ? ret_data[ENTRY_W-1:0] : fixed_word[w][ENTRY_W-1:0];
    assign poison[w]      = ~ahead[w] & dec_unc;
    assign fixed[w]       = ~ahead[w] & ~ahead_clean[w] & dec_fixed;
    assign state[w]       = entry[w][E_STATE +: 2];
    assign used[w]        = state[w] != ST_I;
    assign hit[w]         = ~poison[w] & used[w] & (entry[w][E_TAG +: TAG_W] == s4.data[E_TAG +: TAG_W]);
  end

  // Read result
  logic               res_hit;
  logic               res_way;
  logic               res_full;
  logic               res_unc;
  logic               victim;
  logic [ENTRY_W-1:0] res_entry;
  logic               res_high;
  logic [3:0]         res_slice;
  logic [7:0]         res_flags;

  // Victim: a shared way before an owned one, way 0 first, way 0 if both busy
  assign victim = (state[0] != ST_S) & ((state[1] == ST_S) | ((state[0] != ST_O) & (state[1] == ST_O)));

  always_comb begin
    res_hit  = 1'b0;
    res_full = 1'b0;
    res_unc  = 1'b0;
    res_way  = 1'b0;
    if (hit[0]) begin
      res_hit = 1'b1;
    end else if (hit[1]) begin
      res_hit = 1'b1;
      res_way = 1'b1;
    end else if (|poison) begin
      res_unc = 1'b1;
    end else if (!used[0]) begin
      res_way = 1'b0;
    end else if (!used[1]) begin
      res_way = 1'b1;
    end else begin
      res_full = 1'b1;
      res_way  = victim;
    end
  end

  // A victim carries its own slice; every other result the request's
  assign res_entry = (res_hit | res_full) ? entry[res_way] : '0;
  assign res_high  = res_full ? res_entry[E_TAG + TAG_W - 1] : s4.data[E_TAG + TAG_W - 1];
  assign res_slice = res_high ? SLICE_HIGH : SLICE_LOW;
  assign res_flags = {res_slice, res_unc, res_full, res_way, res_hit};

  // Raw read of the named way
  logic [63:0] raw_result;

  always_comb begin
    if (ahead[s4.way]) begin
      raw_result = {last_check, ret_data[ENTRY_W-1:0]};
    end else if (ahead_clean[s4.way]) begin
      raw_result = fixed_word[s4.way];
    end else begin
      raw_result = w4_word[s4.way];
    end
  end

  // Masked field update
  logic [ENTRY_W-1:0] old_entry;
  logic [ENTRY_W-1:0] merged;
  logic [7:0]         merged_check;

  assign old_entry = entry[s4.way];

  always_comb begin
    merged = old_entry;
    if (s4.fields[0]) begin
      merged[E_TAG +: TAG_W] = s4.data[E_TAG +: TAG_W];
    end
    if (s4.fields[1]) begin
      merged[E_STATE +: 2] = s4.data[E_STATE +: 2];
    end
    if (s4.fields[2]) begin
      merged[E_OWNER +: 7] = s4.data[E_OWNER +: 7];
    end
    merged[E_SHARERS +: 32] = (old_entry[E_SHARERS +: 32] & ~s4.sharer_mask) | (s4.data[E_SHARERS +: 32] & s4.sharer_mask);
  end

  secded_enc u_merged_enc (
    .data  (merged),
    .check (merged_check)
  );

  // Write buffer insert: an update or raw write of the named way, and a
  // scrub of every other way that was corrected. A masked update never
  // rewrites an uncorrectable way; only a full write clears it.
  logic       is_read;
  logic       is_write;
  logic       is_raw_read;
  logic       is_raw_write;
  logic       normal;
  logic       keep_poison;
  logic       update;
  logic [1:0] named;
  logic [1:0] scrub;
  logic       insert;
  wb_entry_t  insert_entry;

  assign is_read      = s4.op == DOP_READ;
  assign is_write     = s4.op == DOP_WRITE;
  assign is_raw_read  = s4.op == DOP_RAW_READ;
  assign is_raw_write = s4.op == DOP_RAW_WRITE;
  assign normal       = is_read | is_write;
  assign keep_poison  = is_write & poison[s4.way] & ~s4.full;
  assign update       = is_raw_write | (is_write & ~keep_poison);
  assign named        = {s4.way, ~s4.way} & {2{is_write | is_raw_write}};
  assign scrub        = fixed & ~named & {2{normal}};
  assign insert       = s4_valid & (update | |scrub);

  always_comb begin
    insert_entry.set   = s4.set;
    insert_entry.write = (named & {2{update}}) | scrub;
    for (int w = 0; w < 2; w++) begin
      if (!named[w]) begin
        insert_entry.word[w] = fixed_word[w];
      end else if (is_raw_write) begin
        insert_entry.word[w] = s4.data;
      end else begin
        insert_entry.word[w] = {merged_check, merged};
      end
    end
  end

  // Result register, also holding a write's merged entry for the next request
  logic [63:0] ret_next;

  assign ret_next = is_raw_read ? raw_result : {res_flags, is_write ? merged : res_entry};

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid  <= 1'b0;
      last_write <= 1'b0;
      last_scrub <= 2'b00;
    end else begin
      ret_valid  <= s4_valid & (is_read | is_raw_read);
      last_write <= s4_valid & is_write & ~keep_poison;
      last_scrub <= scrub & {2{s4_valid}};
    end
  end

  always_ff @(posedge clk) begin
    last_way   <= s4.way;
    last_check <= merged_check;
  end

  cg_reg #(
    .WIDTH (64)
  ) u_ret (
    .clk     (clk),
    .en      (s4_valid),
    .d       (ret_next),
    .q       (ret_data)
  );

  // -------------------------------------------------------------------------
  // Write buffer
  // -------------------------------------------------------------------------

  logic [WB_DEPTH-1:0] wb_shifted;
  logic [WB_DEPTH-1:0] wb_free;
  logic [WB_DEPTH-1:0] wb_valid_next;

  // Oldest entry at 0. A drain shifts every entry down by one. The first
  // free entry loads on every request in cycle 4 and only its valid bit
  // waits for the insert decision, which keeps the late decision off the
  // clock gate enables.
  for (genvar k = 0; k < WB_DEPTH; k++) begin : g_wb
    logic      upper_valid;
    wb_entry_t upper_entry;
    wb_entry_t next_entry;

    if (k + 1 < WB_DEPTH) begin : g_upper
      assign upper_valid = wb_valid[k+1];
      assign upper_entry = wb_entry[k+1];
    end else begin : g_top
      assign upper_valid = 1'b0;
      assign upper_entry = insert_entry;
    end

    assign wb_shifted[k] = drain ? upper_valid : wb_valid[k];

    if (k == 0) begin : g_first
      assign wb_free[k] = ~wb_shifted[k];
    end else begin : g_next
      assign wb_free[k] = ~wb_shifted[k] & wb_shifted[k-1];
    end

    assign wb_valid_next[k] = wb_shifted[k] | (insert & wb_free[k]);
    assign next_entry       = wb_free[k] ? insert_entry : upper_entry;

    cg_reg #(
      .WIDTH ($bits(wb_entry_t))
    ) u_entry (
      .clk     (clk),
      .en      ((s4_valid & wb_free[k]) | (drain & upper_valid)),
      .d       (next_entry),
      .q       (wb_entry[k])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid    <= '0;
      nearly_full <= 1'b1;
    end else begin
      wb_valid    <= wb_valid_next;
      nearly_full <= (walk & ~walk_last) | wb_valid_next[WB_LIMIT-1];
    end
  end

  // -------------------------------------------------------------------------
  // Error events and counters
  // -------------------------------------------------------------------------

  // Every read or write counts each way that it finds corrected or
  // uncorrectable. The log takes the last uncorrectable way of the set.
  logic [1:0] corr_found;
  logic [1:0] unc_found;
  logic [1:0] corr_count;
  logic       unc_both;

  assign corr_found = fixed & {2{s4_valid & normal}};
  assign unc_found  = poison & {2{s4_valid & normal}};

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_count <= 2'd0;
      unc_event  <= 1'b0;
      unc_both   <= 1'b0;
      unc_where  <= '0;
    end else begin
      corr_count <= {1'b0, corr_found[0]} + {1'b0, corr_found[1]};
      unc_event  <= |unc_found;
      unc_both   <= &unc_found;
      if (|unc_found) begin
        unc_where <= {s4.set, unc_found[1]};
      end
    end
  end

  // Saturating counters. A clear keeps the events of the same cycle.
  logic [16:0] corr_sum;
  logic [16:0] unc_sum;

  assign corr_sum = {1'b0, cnt_clear ? 16'd0 : cnt_corr} + {15'd0, corr_count};
  assign unc_sum  = {1'b0, cnt_clear ? 16'd0 : cnt_unc} + {15'd0, unc_event & unc_both, unc_event & ~unc_both};

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_corr <= '0;
      cnt_unc  <= '0;
    end else begin
      cnt_corr <= corr_sum[16] ? 16'hFFFF : corr_sum[15:0];
      cnt_unc  <= unc_sum[16] ? 16'hFFFF : unc_sum[15:0];
    end
  end

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------

  a_no_request_in_walk : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(walk && req_valid));
  a_no_overflow        : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(insert && &wb_shifted));

endmodule
