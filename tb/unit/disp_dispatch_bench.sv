// ---------------------------------------------------------------------------
// disp_dispatch_bench.sv  Dispatch bench with fake queues, crossbar and contexts
// ---------------------------------------------------------------------------

module disp_dispatch_bench
  import dnc_pkg::*;
#(
  parameter int DIR_BANKS = 16
) (
  output logic done,
  output int   errors
);

  // -------------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------------

  logic                clk = 1'b0;
  logic                rst = 1'b1;
  logic                core_ready = 1'b0;
  logic                stop = 1'b0;
  logic                idle;
  logic                bad_msg;
  logic [1:0]          rxq_valid = '0;
  logic [255:0]        rxq_hdr = '0;
  logic [11:0]         rxq_buf = '0;
  logic [1:0]          rxq_has_buf = '0;
  logic [1:0]          rxq_pop;
  logic                alloc_valid;
  logic                alloc_ok = 1'b0;
  logic [5:0]          alloc_buf = '0;
  logic                rel_valid;
  logic [5:0]          rel_buf;
  logic                pf_valid;
  logic [DREQ_W-1:0]   pf_data;
  logic                pf_ready = 1'b0;
  logic                pf_grant = 1'b0;
  logic                pf_ret_valid = 1'b0;
  logic [63:0]         pf_ret_data = '0;
  logic [7:0]          ctx_done = '0;
  logic [7:0]          ctx_written = '0;
  logic [8*LINE_W-1:0] ctx_lines = '0;
  logic                fill_valid;
  logic [2:0]          fill_ctx;
  logic [8:0]          fill_pc;
  logic [127:0]        fill_hdr;
  logic [63:0]         fill_r0;
  logic [6:0]          fill_core;
  logic [31:0]         fill_smask;
  logic [5:0]          fill_buf;
  logic                fill_buf_valid;
  logic                jt_cfg_valid = 1'b0;
  logic                jt_cfg_write = 1'b0;
  logic [7:0]          jt_cfg_addr = '0;
  logic [31:0]         jt_cfg_wdata = '0;
  logic                jt_cfg_done;
  logic [31:0]         jt_cfg_rdata;

  always #5 clk = ~clk;

  dispatch #(
    .DIR_BANKS (DIR_BANKS)
  ) u_dut (
    .clk            (clk),
    .rst            (rst),
    .core_ready     (core_ready),
    .stop           (stop),
    .idle           (idle),
    .bad_msg        (bad_msg),
    .rxq_valid      (rxq_valid),
    .rxq_hdr        (rxq_hdr),
    .rxq_buf        (rxq_buf),
    .rxq_has_buf    (rxq_has_buf),
    .rxq_pop        (rxq_pop),
    .alloc_valid    (alloc_valid),
    .alloc_ok       (alloc_ok),
    .alloc_buf      (alloc_buf),
    .rel_valid      (rel_valid),
    .rel_buf        (rel_buf),
    .pf_valid       (pf_valid),
    .pf_data        (pf_data),
    .pf_ready       (pf_ready),
    .pf_grant       (pf_grant),
    .pf_ret_valid   (pf_ret_valid),
    .pf_ret_data    (pf_ret_data),
    .ctx_done       (ctx_done),
    .ctx_written    (ctx_written),
    .ctx_lines      (ctx_lines),
    .fill_valid     (fill_valid),
    .fill_ctx       (fill_ctx),
    .fill_pc        (fill_pc),
    .fill_hdr       (fill_hdr),
    .fill_r0        (fill_r0),
    .fill_core      (fill_core),
    .fill_smask     (fill_smask),
    .fill_buf       (fill_buf),
    .fill_buf_valid (fill_buf_valid),
    .jt_cfg_valid   (jt_cfg_valid),
    .jt_cfg_write   (jt_cfg_write),
    .jt_cfg_addr    (jt_cfg_addr),
    .jt_cfg_wdata   (jt_cfg_wdata),
    .jt_cfg_done    (jt_cfg_done),
    .jt_cfg_rdata   (jt_cfg_rdata)
  );

  // -------------------------------------------------------------------------
  // Bench state
  // -------------------------------------------------------------------------

  typedef struct {
    logic [127:0] hdr;
    logic         has_buf;
    logic [5:0]   buf_id;
  } msg_t;

  msg_t        queue0 [$];
  msg_t        queue1 [$];
  logic [31:0] table_image [256];
  int          cycle = 0;

  // Knobs
  bit          alloc_enable = 1'b1;
  int          grant_every  = 1;
  int          ctx_life     = 6;

  // Fake line buffer
  logic [5:0]  next_alloc = 6'd40;
  int          allocated [logic [5:0]];

  // Fake crossbar
  bit          hub_valid = 1'b0;
  logic [25:0] hub_line;
  bit          ret_pipe_valid [5];
  logic [25:0] ret_pipe_line  [5];
  logic [63:0] dir_result [logic [25:0]];
  int          pf_requests [logic [25:0]];

  // Fake contexts. Each pulses ctx_written once a run, when its write
  // timer runs out or else with ctx_done.
  int          ctx_timer   [8];
  int          ctx_wtimer  [8];
  bit          ctx_wsent   [8];
  bit          ctx_running [8];
  logic [25:0] ctx_line    [8];

  // Observations, by line
  int          pop_cycle  [logic [25:0]];
  int          fill_cycle [logic [25:0]];
  logic [2:0]  fill_ctx_of [logic [25:0]];
  int          done_cycle [logic [2:0]];
  int          written_cycle [logic [2:0]];
  int          pops_seen = 0;
  int          fills_seen = 0;
  int          bad_seen = 0;
  int          rel_seen = 0;
  logic [5:0]  rel_last;
  logic [25:0] pop_order [$];

  // Expected outcome, by line
  msg_t        sent [logic [25:0]];

  function automatic void fail(input string text);
    errors++;
    $display("FAIL [banks %0d, cycle %0d] %s", DIR_BANKS, cycle, text);
  endfunction

  // -------------------------------------------------------------------------
  // Messages
  // -------------------------------------------------------------------------

  function automatic logic [127:0] make_hdr(input logic [7:0] mtype, input logic [25:0] line,
                                            input logic [3:0] x, input logic [3:0] y,
                                            input logic [1:0] port, input logic [7:0] txn);
    logic [127:0] hdr;

    hdr = {$urandom(), $urandom(), $urandom(), $urandom()};
    hdr[127:124] = x;
    hdr[123:120] = y;
    hdr[119:118] = port;
    hdr[107:100] = mtype;
    hdr[99:92]   = txn;
    hdr[91:66]   = line;
    return hdr;
  endfunction

  task automatic push(input logic [7:0] mtype, input logic [25:0] line, input logic [63:0] result,
                      input logic has_buf, input logic [5:0] buf_id);
    msg_t msg;

    msg.hdr     = make_hdr(mtype, line, 4'($urandom_range(7)), 4'($urandom_range(3)), 2'($urandom_range(2)), 8'($urandom()));
    msg.has_buf = has_buf;
    msg.buf_id  = buf_id;
    sent[line]       = msg;
    dir_result[line] = result;
    if (mtype[T_CLASS]) begin
      queue1.push_back(msg);
    end else begin
      queue0.push_back(msg);
    end
  endtask

  // A line in bank and set of the given numbers, with its own tag
  function automatic logic [25:0] line_at(input int bank, input int set, input int tag);
    logic [25:0] line;

    line        = '0;
    line[3:0]   = 4'(bank);
    line[11:4]  = 8'(set);
    line[25:12] = 14'(tag);
    return line;
  endfunction

  // Result words of table 6.2
  function automatic logic [63:0] result_word(input bit hit, input logic [1:0] state, input bit full,
                                              input bit unc, input bit way);
    logic [63:0] word;

    word = {$urandom(), $urandom()};
    word[E_STATE +: 2] = state;
    word[R_HIT]        = hit;
    word[R_WAY]        = way;
    word[R_FULL]       = full;
    word[R_UNC]        = unc;
    if (!hit && !full && !unc) begin
      word[55:0] = '0;
    end
    return word;
  endfunction

  // Start offsets of table 4.1, written from the table
  function automatic int expected_offset(input logic [63:0] word);
    if (word[R_HIT] && word[E_STATE +: 2] == ST_S) return 1;
    if (word[R_HIT] && word[E_STATE +: 2] == ST_O) return 2;
    if (word[R_HIT] && word[E_STATE +: 2] == ST_B) return 3;
    if (word[R_HIT]) return 0;
    if (word[R_UNC]) return 6;
    if (!word[R_FULL]) return 0;
    if (word[E_STATE +: 2] == ST_B) return 5;
    return 4;
  endfunction

  // -------------------------------------------------------------------------
  // Fakes: inputs change on the falling edge
  // -------------------------------------------------------------------------

  bit grant_now;

  always @(negedge clk) begin
    rxq_valid[0]    = queue0.size() != 0;
    rxq_valid[1]    = queue1.size() != 0;
    rxq_hdr         = {(queue1.size() != 0) ? queue1[0].hdr : 128'd0, (queue0.size() != 0) ? queue0[0].hdr : 128'd0};
    rxq_has_buf     = {(queue1.size() != 0) && queue1[0].has_buf, (queue0.size() != 0) && queue0[0].has_buf};
    rxq_buf         = {(queue1.size() != 0) ? queue1[0].buf_id : 6'd0, (queue0.size() != 0) ? queue0[0].buf_id : 6'd0};

    alloc_ok  = alloc_enable;
    alloc_buf = next_alloc;

    grant_now    = hub_valid && (grant_every != 0) && ((cycle % grant_every) == 0);
    pf_grant     = grant_now;
    pf_ready     = !hub_valid || grant_now;
    pf_ret_valid = ret_pipe_valid[4];
    pf_ret_data  = ret_pipe_valid[4] ? dir_result[ret_pipe_line[4]] : 64'd0;

    for (int i = 0; i < 8; i++) begin
      ctx_done[i]                   = ctx_timer[i] == 1;
      ctx_written[i]                = ctx_running[i] && !ctx_wsent[i] && (ctx_wtimer[i] == 1 || ctx_timer[i] == 1);
      ctx_lines[i*LINE_W +: LINE_W] = ctx_line[i];
    end
  end

  // -------------------------------------------------------------------------
  // Observation on the rising edge
  // -------------------------------------------------------------------------

  always @(posedge clk) begin
    msg_t        msg;
    logic [25:0] line;

    cycle++;

    // Queue pops
    if (rxq_pop[0] && rxq_pop[1]) fail("two pops in one cycle");
    for (int k = 0; k < 2; k++) begin
      if (rxq_pop[k]) begin
        if (!rxq_valid[k]) begin
          fail($sformatf("pop of empty class %0d", k));
        end else begin
          msg  = (k == 1) ? queue1.pop_front() : queue0.pop_front();
          line = msg.hdr[91:66];
          pop_cycle[line] = cycle;
          pop_order.push_back(line);
          pops_seen++;
        end
      end
    end

    // Allocation
    if (alloc_valid && alloc_ok) begin
      if (allocated.exists(next_alloc)) fail($sformatf("buffer %0d allocated twice", next_alloc));
      allocated[next_alloc] = 0;
      next_alloc = next_alloc + 6'd1;
    end

    // Crossbar
    for (int d = 4; d > 0; d--) begin
      ret_pipe_valid[d] = ret_pipe_valid[d - 1];
      ret_pipe_line[d]  = ret_pipe_line[d - 1];
    end
    ret_pipe_valid[0] = grant_now;
    ret_pipe_line[0]  = hub_line;
    if (grant_now) hub_valid = 1'b0;
    if (pf_valid && pf_ready) begin
      hub_valid = 1'b1;
      hub_line  = pf_data[Q_LINE +: LINE_W];
      if (pf_data[Q_OP +: 2] != DOP_READ) fail("prefetch is not a read");
      if (pf_data[DREQ_W-1:LINE_W] != '0) fail("prefetch word has stray bits");
      if (!pf_requests.exists(hub_line)) pf_requests[hub_line] = 0;
      pf_requests[hub_line]++;
    end

    // Drops
    if (bad_msg) bad_seen++;
    if (rel_valid) begin
      rel_seen++;
      rel_last = rel_buf;
    end

    // Context ends
    for (int i = 0; i < 8; i++) begin
      if (ctx_written[i]) begin
        written_cycle[3'(i)] = cycle;
        ctx_wsent[i]         = 1'b1;
      end
      if (ctx_wtimer[i] > 0) ctx_wtimer[i]--;
      if (ctx_timer[i] == 1) begin
        done_cycle[3'(i)] = cycle;
        ctx_running[i]    = 1'b0;
      end
      if (ctx_timer[i] > 0) ctx_timer[i]--;
    end

    // Context starts
    if (fill_valid) begin
      check_fill();
    end
  end

  task automatic check_fill();
    logic [25:0]  line;
    msg_t         msg;
    logic [31:0]  entry;
    logic [127:0] hdr;
    logic [63:0]  result;
    int           offset;

    line = fill_hdr[91:66];
    fills_seen++;
    if (!sent.exists(line)) begin
      fail($sformatf("fill of unknown line %h", line));
      return;
    end
    if (fill_cycle.exists(line)) fail($sformatf("line %h filled twice", line));
    if (ctx_running[fill_ctx] || (done_cycle.exists(fill_ctx) && done_cycle[fill_ctx] == cycle)) begin
      fail($sformatf("context %0d filled while running", fill_ctx));
    end
    ctx_running[fill_ctx] = 1'b1;
    fill_cycle[line]  = cycle;
    fill_ctx_of[line] = fill_ctx;
    ctx_line[fill_ctx]   = line;
    ctx_timer[fill_ctx]  = ctx_life;
    ctx_wtimer[fill_ctx] = 0;
    ctx_wsent[fill_ctx]  = 1'b0;

    msg    = sent[line];
    entry  = table_image[msg.hdr[107:100]];
    hdr    = {msg.hdr[127:40], 40'd0};
    result = entry[11] ? 64'd0 : dir_result[line];
    offset = entry[11] ? 0 : expected_offset(result);

    if (fill_hdr !== hdr) fail($sformatf("line %h: header %h, expected %h", line, fill_hdr, hdr));
    if (fill_pc !== 9'(entry[8:0] + 4 * offset)) fail($sformatf("line %h: pc %h, expected %h", line, fill_pc, entry[8:0] + 4 * offset));
    if (fill_r0 !== result) fail($sformatf("line %h: r0 %h, expected %h", line, fill_r0, result));
    if (fill_core !== {msg.hdr[121:120], msg.hdr[126:124], msg.hdr[119:118]}) fail($sformatf("line %h: core number %h", line, fill_core));
    if (fill_smask !== (32'd1 << {msg.hdr[121:120], msg.hdr[126:124]})) fail($sformatf("line %h: stop mask %h", line, fill_smask));
    if (msg.has_buf) begin
      if (fill_buf_valid !== 1'b1 || fill_buf !== msg.buf_id) fail($sformatf("line %h: buffer %0d, expected carrier's %0d", line, fill_buf, msg.buf_id));
    end else if (entry[10]) begin
      if (fill_buf_valid !== 1'b1 || !allocated.exists(fill_buf)) fail($sformatf("line %h: no allocated buffer", line));
      else if (allocated[fill_buf] != 0) fail($sformatf("line %h: buffer %0d given twice", line, fill_buf));
      else allocated[fill_buf] = 1;
    end else if (fill_buf_valid !== 1'b0) begin
      fail($sformatf("line %h: buffer given to a message that has none", line));
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequences
  // -------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet(input int limit);
    int waited;

    waited = 0;
    while ((queue0.size() != 0 || queue1.size() != 0 || !idle) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(2);
    if (waited >= limit) fail("dispatch did not go idle");
  endtask

  task automatic jt_access(input bit write, input logic [7:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    @(negedge clk);
    jt_cfg_valid = 1'b1;
    jt_cfg_write = write;
    jt_cfg_addr  = addr;
    jt_cfg_wdata = data;
    do @(posedge clk); while (!jt_cfg_done);
    rdata = jt_cfg_rdata;
    @(negedge clk);
    jt_cfg_valid = 1'b0;
  endtask

  task automatic release_context(input logic [2:0] ctx);
    ctx_timer[ctx] = 2;
  endtask

  task automatic release_writes(input logic [2:0] ctx);
    ctx_wtimer[ctx] = 2;
  endtask

  task automatic release_all();
    for (int i = 0; i < 8; i++) begin
      if (ctx_running[i] && ctx_timer[i] == 0) release_context(3'(i));
    end
  endtask

  logic [31:0] readback;

  // Table entries used by the bench beyond the handler image
  localparam logic [7:0]  OP_NOPF  = 8'h20;
  localparam logic [31:0] ENT_NOPF = 32'h0000_0b50;

  task automatic load_table();
    $readmemh("microcode/jump_table.hex", table_image);
    table_image[OP_NOPF] = ENT_NOPF;
    for (int n = 0; n < 256; n++) begin
      jt_access(1'b1, 8'(n), table_image[n], readback);
    end
    jt_access(1'b0, MT_GETS, 32'd0, readback);
    if (readback !== table_image[MT_GETS]) fail($sformatf("jump-table read %h, expected %h", readback, table_image[MT_GETS]));
    jt_access(1'b0, OP_NOPF, 32'd0, readback);
    if (readback !== ENT_NOPF) fail($sformatf("jump-table read %h, expected %h", readback, ENT_NOPF));
  endtask

  // Offsets 0 to 6, and a hit on an invalid entry
  task automatic test_offsets();
    $display("[banks %0d] offsets 0 to 6", DIR_BANKS);
    push(MT_GETS, line_at(0, 10, 1), result_word(0, ST_I, 0, 0, 1), 0, 0);
    push(MT_GETS, line_at(1, 11, 1), result_word(1, ST_S, 0, 0, 0), 0, 0);
    push(MT_GETM, line_at(2, 12, 1), result_word(1, ST_O, 0, 0, 1), 0, 0);
    push(MT_PUTM, line_at(3, 13, 1), result_word(1, ST_B, 0, 0, 0), 1, 6'd5);
    push(MT_GETS, line_at(4, 14, 1), result_word(0, ST_S, 1, 0, 1), 0, 0);
    push(MT_GETM, line_at(5, 15, 1), result_word(0, ST_B, 1, 0, 0), 0, 0);
    push(MT_GETS, line_at(6, 16, 1), result_word(0, ST_I, 0, 1, 0), 0, 0);
    push(MT_GETS, line_at(7, 17, 1), result_word(1, ST_I, 0, 0, 1), 0, 0);
    push(MT_OWN_DATA_S, line_at(8, 18, 1), result_word(1, ST_B, 0, 0, 1), 1, 6'd6);
    push(MT_INV_ACK, line_at(9, 19, 1), result_word(1, ST_B, 0, 0, 0), 0, 0);
    wait_quiet(400);
    for (int n = 0; n < 10; n++) begin
      if (!fill_cycle.exists(line_at(n, 10 + n, 1))) fail($sformatf("offset case %0d never started", n));
    end
  endtask

  // Responses go first when both heads can go
  task automatic test_priority();
    int first;

    $display("[banks %0d] response priority", DIR_BANKS);
    @(negedge clk);
    stop = 1'b1;
    push(MT_GETS, line_at(0, 30, 1), result_word(1, ST_S, 0, 0, 0), 0, 0);
    push(MT_GETM, line_at(1, 31, 1), result_word(0, ST_I, 0, 0, 0), 0, 0);
    push(MT_INV_ACK, line_at(2, 32, 1), result_word(1, ST_B, 0, 0, 0), 0, 0);
    push(MT_OWN_DATA_M, line_at(3, 33, 1), result_word(1, ST_B, 0, 0, 0), 1, 6'd7);
    wait_cycles(4);
    if (pop_cycle.exists(line_at(0, 30, 1))) fail("pop while stopped");
    if (!idle) fail("not idle while stopped");
    first = pop_order.size();
    @(negedge clk);
    stop = 1'b0;
    wait_quiet(200);
    if (pop_order[first] != line_at(2, 32, 1) || pop_order[first + 1] != line_at(3, 33, 1)) begin
      fail("requests popped ahead of waiting responses");
    end
    if (pop_cycle[line_at(3, 33, 1)] != pop_cycle[line_at(2, 32, 1)] + 1 ||
        pop_cycle[line_at(0, 30, 1)] != pop_cycle[line_at(3, 33, 1)] + 1 ||
        pop_cycle[line_at(1, 31, 1)] != pop_cycle[line_at(0, 30, 1)] + 1) begin
      fail("four independent messages did not pop in four cycles");
    end
  endtask

  // One context stays for responses
  task automatic test_kept_context();
    logic [25:0] waiting;

    $display("[banks %0d] kept context", DIR_BANKS);
    ctx_life = 0;
    for (int n = 0; n < 8; n++) begin
      push(MT_GETS, line_at(n, 40 + n, 2), result_word(1, ST_S, 0, 0, 0), 0, 0);
    end
    wait_cycles(60);
    waiting = line_at(7, 47, 2);
    for (int n = 0; n < 7; n++) begin
      if (!fill_cycle.exists(line_at(n, 40 + n, 2))) fail($sformatf("request %0d did not start", n));
    end
    if (fill_cycle.exists(waiting)) fail("a request took the last context");
    // A request is prefetched again only once two contexts are free
    if (!pf_requests.exists(waiting) || pf_requests[waiting] != 1) fail("a waiting request was prefetched while it could not start");

    push(MT_OWN_DATA_S, line_at(8, 48, 2), result_word(1, ST_B, 0, 0, 0), 1, 6'd9);
    wait_cycles(30);
    if (!fill_cycle.exists(line_at(8, 48, 2))) fail("a response did not get the kept context");
    if (fill_cycle.exists(waiting)) fail("a request started with one context free");

    // Two ends let the waiting request start
    release_context(fill_ctx_of[line_at(0, 40, 2)]);
    release_context(fill_ctx_of[line_at(1, 41, 2)]);
    wait_cycles(40);
    if (!fill_cycle.exists(waiting)) fail("the waiting request did not start after two ends");
    for (int i = 0; i < 8; i++) begin
      if (ctx_running[i] && ctx_timer[i] == 0) release_context(3'(i));
    end
    ctx_life = 6;
    wait_quiet(200);
  endtask

  // Same bank and set wait for the running context
  task automatic test_hold();
    logic [25:0] first;
    logic [25:0] second;
    logic [25:0] other;
    logic [25:0] response;
    int          twin;

    $display("[banks %0d] same-set hold", DIR_BANKS);
    // Two slices share a bank below 16 banks
    twin     = (DIR_BANKS < 16) ? 1 + DIR_BANKS : 1;
    first    = line_at(1, 60, 3);
    second   = line_at(twin, 60, 4);
    other    = line_at(1, 61, 3);
    response = line_at(twin, 60, 5);
    ctx_life = 0;
    push(MT_GETS, first, result_word(0, ST_I, 0, 0, 0), 0, 0);
    push(MT_GETM, second, result_word(0, ST_I, 0, 0, 1), 0, 0);
    push(MT_INV_ACK, other, result_word(1, ST_B, 0, 0, 1), 0, 0);
    wait_cycles(30);
    push(MT_INV_ACK, response, result_word(1, ST_B, 0, 0, 1), 0, 0);
    wait_cycles(30);
    if (!fill_cycle.exists(first)) fail("first of a set did not start");
    // Both are taken into slots, so no queue head is held, but neither
    // starts while the first runs
    if (!pop_cycle.exists(second)) fail("second request to a set held its queue head");
    if (fill_cycle.exists(second)) fail("second request to a set started while the first ran");
    if (fill_cycle.exists(response)) fail("a response to a running set started");
    if (!fill_cycle.exists(other)) fail("a response to another set waited behind a held request");
    release_context(fill_ctx_of[first]);
    wait_cycles(40);
    // After the end exactly one of them runs: a response does not wait for
    // an older request that has not read, but no two run on one set
    if (fill_cycle.exists(second) == fill_cycle.exists(response)) fail("not exactly one of a set started after the end");
    if (fill_cycle.exists(second)) begin
      if (fill_cycle[second] <= done_cycle[fill_ctx_of[first]]) fail("held request started before the end");
      release_context(fill_ctx_of[second]);
      wait_cycles(40);
      if (!fill_cycle.exists(response) || fill_cycle[response] <= done_cycle[fill_ctx_of[second]]) fail("held response did not start after the request ended");
      release_context(fill_ctx_of[response]);
    end else if (fill_cycle.exists(response)) begin
      if (fill_cycle[response] <= done_cycle[fill_ctx_of[first]]) fail("held response started before the end");
      release_context(fill_ctx_of[response]);
      wait_cycles(40);
      if (!fill_cycle.exists(second) || fill_cycle[second] <= done_cycle[fill_ctx_of[response]]) fail("held request did not start after the response ended");
      release_context(fill_ctx_of[second]);
    end
    wait_cycles(40);
    for (int i = 0; i < 8; i++) begin
      if (ctx_running[i] && ctx_timer[i] == 0) release_context(3'(i));
    end
    ctx_life = 6;
    wait_quiet(200);

    // Slices in different banks never hold each other
    if (DIR_BANKS < 16) begin
      first  = line_at(2, 70, 1);
      second = line_at(3, 70, 2);
      ctx_life = 0;
      push(MT_GETS, first, result_word(0, ST_I, 0, 0, 0), 0, 0);
      push(MT_GETS, second, result_word(0, ST_I, 0, 0, 0), 0, 0);
      wait_cycles(30);
      if (!fill_cycle.exists(second)) fail("different banks held each other");
      for (int i = 0; i < 8; i++) begin
        if (ctx_running[i] && ctx_timer[i] == 0) release_context(3'(i));
      end
      ctx_life = 6;
      wait_quiet(200);
    end
  endtask

  // A response waits for a running context of its set only until that
  // context's directory writes are granted, a request until it ends. The
  // requests are PUTM with their own buffers, so the fake pool lasts.
  task automatic test_response_hold();
    logic [25:0] owner;
    logic [25:0] request;
    logic [25:0] early;
    logic [25:0] late;
    logic [2:0]  owner_ctx;
    logic [2:0]  early_ctx;

    $display("[banks %0d] response hold until the writes are granted", DIR_BANKS);
    owner   = line_at(2, 130, 1);
    request = line_at(2, 130, 2);
    early   = line_at(2, 130, 3);
    late    = line_at(2, 130, 4);
    ctx_life = 0;
    push(MT_PUTM, owner, result_word(1, ST_O, 0, 0, 0), 1, 6'd20);
    wait_cycles(20);
    push(MT_INV_ACK, early, result_word(1, ST_B, 0, 0, 0), 0, 0);
    push(MT_PUTM, request, result_word(1, ST_B, 0, 0, 1), 1, 6'd21);
    wait_cycles(30);
    owner_ctx = fill_ctx_of[owner];
    if (fill_cycle.exists(early)) fail("a response started before the running context's writes were granted");

    release_writes(owner_ctx);
    wait_cycles(30);
    if (!written_cycle.exists(owner_ctx)) fail("the bench gave no ctx_written");
    else if (!fill_cycle.exists(early) || fill_cycle[early] <= written_cycle[owner_ctx]) fail("a response was not released by ctx_written");
    if (fill_cycle.exists(request)) fail("a request was released by ctx_written");

    // A response that arrives after both pulses waits for neither context
    early_ctx = fill_ctx_of[early];
    release_writes(early_ctx);
    wait_cycles(10);
    push(MT_INV_ACK, late, result_word(1, ST_B, 0, 0, 0), 0, 0);
    wait_cycles(30);
    if (!fill_cycle.exists(late)) fail("a response that arrived after ctx_written was held");
    if (fill_cycle.exists(request)) fail("a request started while its set's contexts ran");

    // Both contexts end in one cycle, then the request starts
    @(negedge clk);
    release_context(owner_ctx);
    release_context(early_ctx);
    release_context(fill_ctx_of[late]);
    wait_cycles(40);
    if (!fill_cycle.exists(request) || fill_cycle[request] <= done_cycle[owner_ctx] ||
        fill_cycle[request] <= done_cycle[early_ctx]) fail("the held request did not start after both ends");
    release_all();
    ctx_life = 6;
    wait_quiet(200);
  endtask

  // A response that arrives in the cycle of the ctx_written pulse, or
  // around it, is not held by that context
  task automatic test_pulse_arrival();
    logic [25:0] owner;
    logic [25:0] response;

    $display("[banks %0d] arrival at ctx_written", DIR_BANKS);
    for (int delay = 0; delay < 4; delay++) begin
      owner    = line_at(4, 160 + delay, 1);
      response = line_at(4, 160 + delay, 2);
      ctx_life = 0;
      push(MT_PUTM, owner, result_word(1, ST_O, 0, 0, 0), 1, 6'd22);
      wait_cycles(20);
      @(negedge clk);
      stop = 1'b1;
      push(MT_INV_ACK, response, result_word(1, ST_B, 0, 0, 0), 0, 0);
      release_writes(fill_ctx_of[owner]);
      wait_cycles(delay);
      @(negedge clk);
      stop = 1'b0;
      wait_cycles(30);
      if (!fill_cycle.exists(response)) fail($sformatf("delay %0d: a response that arrived at ctx_written was held", delay));
      release_all();
      ctx_life = 6;
      wait_quiet(200);
    end
  endtask

  // A context refilled at once for its own set: a response that arrives
  // around the fill decision must wait for the new run's writes, whatever
  // the previous run's ctx_written left behind
  task automatic test_refill_hold();
    logic [25:0] owner;
    logic [25:0] request;
    logic [25:0] response;
    logic [2:0]  owner_ctx;
    bit          arrival [int];
    int          refills;

    refills = 0;
    $display("[banks %0d] same-set refill", DIR_BANKS);
    for (int delay = 0; delay < 16; delay++) begin
      owner    = line_at(3, 140 + delay, 1);
      request  = line_at(3, 140 + delay, 2);
      response = line_at(3, 140 + delay, 3);
      ctx_life = 0;
      push(MT_PUTM, owner, result_word(1, ST_O, 0, 0, 0), 1, 6'd20);
      wait_cycles(20);
      owner_ctx = fill_ctx_of[owner];
      release_writes(owner_ctx);
      push(MT_PUTM, request, result_word(1, ST_S, 0, 0, 0), 1, 6'd21);
      wait_cycles(20);
      @(negedge clk);
      stop = 1'b1;
      push(MT_INV_ACK, response, result_word(1, ST_B, 0, 0, 0), 0, 0);
      release_context(owner_ctx);
      wait_cycles(delay);
      @(negedge clk);
      stop = 1'b0;
      wait_cycles(30);

      // A response that arrives before the request's prefetch may run first
      if (!fill_cycle.exists(request)) begin
        fail($sformatf("delay %0d: the held request did not start", delay));
      end else begin
        if (fill_ctx_of[request] == owner_ctx) refills++;
        arrival[pop_cycle[response] - fill_cycle[request]] = 1;
        if (fill_cycle.exists(response) && fill_cycle[response] > fill_cycle[request]) begin
          fail($sformatf("delay %0d: a response to a refilled set started before the new run's writes", delay));
        end
        release_writes(fill_ctx_of[request]);
        wait_cycles(30);
        if (!fill_cycle.exists(response)) fail($sformatf("delay %0d: the response was not released", delay));
      end
      release_all();
      ctx_life = 6;
      wait_quiet(200);
    end

    // Arrival at fill_go, in the fill cycle and one cycle after it
    for (int offset = -1; offset <= 1; offset++) begin
      if (!arrival.exists(offset)) fail($sformatf("no response arrived at offset %0d from the refill", offset));
    end
    if (refills == 0) fail("the request never refilled its set's context");
  endtask

  // Opcodes without a valid entry
  task automatic test_drop();
    int bad_before;
    int rel_before;

    $display("[banks %0d] drop of invalid opcodes", DIR_BANKS);
    bad_before = bad_seen;
    rel_before = rel_seen;
    push(8'h55, line_at(1, 80, 1), 64'd0, 0, 0);
    push(MT_DATA_S, line_at(2, 81, 1), 64'd0, 1, 6'd17);
    push(MT_FWD_GETS, line_at(3, 82, 1), 64'd0, 0, 0);
    push(MT_GETS, line_at(4, 83, 1), result_word(1, ST_S, 0, 0, 0), 0, 0);
    wait_quiet(200);
    if (bad_seen - bad_before != 3) fail($sformatf("%0d drops counted, expected 3", bad_seen - bad_before));
    if (rel_seen - rel_before != 1 || rel_last != 6'd17) fail("the dropped carrier's buffer was not released");
    if (fill_cycle.exists(line_at(1, 80, 1)) || fill_cycle.exists(line_at(2, 81, 1)) || fill_cycle.exists(line_at(3, 82, 1))) fail("a dropped message started");
    if (pf_requests.exists(line_at(1, 80, 1))) fail("a dropped message was prefetched");
    if (!fill_cycle.exists(line_at(4, 83, 1))) fail("a message behind drops did not start");

    // A response dropped at offset 6 is not counted, at another marked
    // offset it is
    bad_before = bad_seen;
    push(MT_INV_ACK, line_at(5, 84, 1), result_word(0, ST_I, 0, 1, 0), 0, 0);
    push(MT_RECALL_DATA, line_at(6, 85, 1), result_word(0, ST_I, 1, 1, 1), 1, 6'd18);
    push(MT_INV_ACK, line_at(7, 86, 1), result_word(0, ST_I, 0, 0, 0), 0, 0);
    wait_quiet(200);
    if (bad_seen - bad_before != 1) fail($sformatf("%0d response drops counted, expected 1", bad_seen - bad_before));
    if (fill_cycle.exists(line_at(5, 84, 1)) || fill_cycle.exists(line_at(6, 85, 1)) || fill_cycle.exists(line_at(7, 86, 1))) fail("a dropped response started");
  endtask

  // No buffer, no pop for GETS and GETM
  task automatic test_buffer_wait();
    logic [25:0] waiting;

    $display("[banks %0d] buffer wait", DIR_BANKS);
    @(negedge clk);
    alloc_enable = 1'b0;
    for (int n = 0; n < 4; n++) begin
      push(MT_GETS, line_at(n, 90 + n, 1), result_word(1, ST_S, 0, 0, 0), 0, 0);
    end
    waiting = line_at(3, 93, 1);
    wait_cycles(30);
    if (pop_cycle.exists(waiting)) fail("a request was popped without a buffer");
    push(MT_RECALL_DATA, line_at(4, 94, 1), result_word(1, ST_B, 0, 0, 0), 1, 6'd3);
    push(MT_PUTM, line_at(5, 95, 1), result_word(1, ST_O, 0, 0, 0), 1, 6'd4);
    wait_cycles(30);
    if (!fill_cycle.exists(line_at(4, 94, 1))) fail("a response waited for a request's buffer");
    if (pop_cycle.exists(line_at(5, 95, 1))) fail("a request passed a request of its class");
    @(negedge clk);
    alloc_enable = 1'b1;
    wait_quiet(200);
    if (!fill_cycle.exists(waiting) || !fill_cycle.exists(line_at(5, 95, 1))) fail("requests did not start once buffers came");
  endtask

  // A run with no hold pops one message a cycle
  task automatic test_rate();
    int start;

    $display("[banks %0d] one message a cycle", DIR_BANKS);
    @(negedge clk);
    stop = 1'b1;
    for (int n = 0; n < 6; n++) begin
      push((n % 2) ? MT_GETM : MT_GETS, line_at(n, 100 + n, 1), result_word(n % 2, ST_S, 0, 0, 0), 0, 0);
    end
    wait_cycles(8);
    @(negedge clk);
    stop = 1'b0;
    wait_quiet(200);
    start = pop_cycle[line_at(0, 100, 1)];
    for (int n = 1; n < 6; n++) begin
      if (pop_cycle[line_at(n, 100 + n, 1)] != start + n) fail($sformatf("request %0d popped in cycle %0d, expected %0d", n, pop_cycle[line_at(n, 100 + n, 1)], start + n));
    end
    if (fill_cycle[line_at(0, 100, 1)] - start > 10) fail($sformatf("pop to start took %0d cycles", fill_cycle[line_at(0, 100, 1)] - start));
    $display("[banks %0d] pop to fill %0d cycles", DIR_BANKS, fill_cycle[line_at(0, 100, 1)] - start);
  endtask

  // Entry bit 11 starts at the base without a directory read
  task automatic test_no_prefetch();
    logic [25:0] line;

    $display("[banks %0d] no prefetch", DIR_BANKS);
    line = line_at(6, 110, 1);
    push(OP_NOPF, line, 64'hdead_beef_dead_beef, 0, 0);
    push(MT_GETS, line_at(7, 111, 1), result_word(1, ST_S, 0, 0, 0), 0, 0);
    wait_quiet(200);
    if (!fill_cycle.exists(line)) fail("message without prefetch did not start");
    if (pf_requests.exists(line)) fail("message without prefetch read the directory");
  endtask

  // A slow crossbar holds prefetches back
  task automatic test_slow_grant();
    $display("[banks %0d] slow grants", DIR_BANKS);
    @(negedge clk);
    grant_every = 3;
    for (int n = 0; n < 7; n++) begin
      push(MT_GETS, line_at(n, 120 + n, 1), result_word(n % 2, (n % 2) ? ST_S : ST_I, 0, 0, 0), 0, 0);
    end
    wait_quiet(400);
    @(negedge clk);
    grant_every = 1;
    for (int n = 0; n < 7; n++) begin
      if (!fill_cycle.exists(line_at(n, 120 + n, 1))) fail($sformatf("request %0d lost under slow grants", n));
    end
  endtask

  initial begin
    done   = 1'b0;
    errors = 0;
    for (int d = 0; d < 5; d++) begin
      ret_pipe_valid[d] = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      ctx_timer[i]   = 0;
      ctx_wtimer[i]  = 0;
      ctx_wsent[i]   = 1'b0;
      ctx_running[i] = 1'b0;
      ctx_line[i]    = '0;
    end
    wait_cycles(4);
    @(negedge clk);
    rst = 1'b0;
    wait_cycles(3);
    if (rxq_pop !== 2'b00 || fill_valid !== 1'b0 || pf_valid !== 1'b0 || alloc_valid !== 1'b0 || idle !== 1'b1) begin
      fail("outputs after reset");
    end
    @(negedge clk);
    core_ready = 1'b1;
    load_table();

    test_offsets();
    test_priority();
    test_kept_context();
    test_hold();
    test_response_hold();
    test_refill_hold();
    test_pulse_arrival();
    test_drop();
    test_buffer_wait();
    test_rate();
    test_no_prefetch();
    test_slow_grant();

    if (queue0.size() != 0 || queue1.size() != 0) fail("messages left in the queues");
    $display("[banks %0d] %0d pops, %0d starts, %0d drops, %0d errors", DIR_BANKS, pops_seen, fills_seen, bad_seen, errors);
    done = 1'b1;
  end

endmodule
