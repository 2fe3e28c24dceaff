// ---------------------------------------------------------------------------
// issue_tb.sv  Unit testbench of issue with the context file
// ---------------------------------------------------------------------------

module issue_tb;
  import dnc_pkg::*;

  // =========================================================================
  // Clock, reset, cycle count
  // =========================================================================

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   cycle = 0;
  int   errors = 0;
  int   checks = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic expect_equal(input string what, input logic [255:0] seen, input logic [255:0] wanted);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s: seen %h, wanted %h", what, seen, wanted));
    end
  endtask

  // Deterministic stimulus, the same in every simulator
  logic [63:0] seed = 64'h2545F4914F6CDD1D;

  function automatic logic [63:0] random64();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 7);
    seed = seed ^ (seed << 17);
    return seed;
  endfunction

  function automatic int below(input int n);
    return int'(random64() % 64'(n));
  endfunction

  // Draws are taken one statement at a time, because the order in which a
  // simulator evaluates arguments and concatenations is not defined.
  function automatic logic [127:0] random128();
    logic [127:0] value;
    value[63:0]   = random64();
    value[127:64] = random64();
    return value;
  endfunction

  // =========================================================================
  // Units under test
  // =========================================================================

  logic                fill_valid = 1'b0;
  logic [2:0]          fill_ctx;
  logic [8:0]          fill_pc;
  logic [127:0]        fill_hdr;
  logic [63:0]         fill_r0;
  logic [6:0]          fill_core;
  logic [31:0]         fill_smask;
  logic [5:0]          fill_buf;
  logic                fill_buf_valid;
  logic [7:0]          ctx_done;
  logic [7:0]          ctx_written;
  logic                ctx_idle;
  logic [8*LINE_W-1:0] ctx_lines;

  logic [2:0]          cf_rd_ctx;
  logic [255:0]        cf_rd_regs;
  logic [127:0]        cf_rd_hdr;
  logic [63:0]         cf_rd_cx;
  logic [3:0]          cf_wr_valid;
  logic [11:0]         cf_wr_ctx;
  logic [7:0]          cf_wr_rd;
  logic [255:0]        cf_wr_data;

  logic [1:0]          dq_valid;
  logic [2*DREQ_W-1:0] dq_data;
  logic [1:0]          dq_ready;
  logic [1:0]          dq_grant;
  logic [1:0]          dr_valid;
  logic [127:0]        dr_data;

  logic                op_msg_valid;
  logic                op_mem_valid;
  logic                op_mem_write;
  logic [2:0]          op_ctx;
  logic [127:0]        op_hdr;
  logic [5:0]          op_buf;
  logic [6:0]          op_msg_func;
  logic [7:0]          op_msg_type;
  logic [25:0]         op_msg_fa;
  logic [25:0]         op_msg_fb;
  logic [6:0]          op_mem_func;
  logic [7:0]          op_mem_type;
  logic [25:0]         op_mem_fa;
  logic [25:0]         op_mem_fb;
  logic [1:0]          op_msg_room = 2'b11;
  logic                op_mem_room = 1'b1;

  logic                rel_valid;
  logic [5:0]          rel_buf;

  logic                uc_cfg_valid = 1'b0;
  logic                uc_cfg_write = 1'b0;
  logic [8:0]          uc_cfg_addr  = '0;
  logic [127:0]        uc_cfg_wdata = '0;
  logic                uc_cfg_done;
  logic [127:0]        uc_cfg_rdata;

  issue u_issue (
    .clk            (clk),
    .rst            (rst),
    .fill_valid     (fill_valid),
    .fill_ctx       (fill_ctx),
    .fill_pc        (fill_pc),
    .fill_buf       (fill_buf),
    .fill_buf_valid (fill_buf_valid),
    .ctx_done       (ctx_done),
    .ctx_written    (ctx_written),
    .ctx_idle       (ctx_idle),
    .cf_rd_ctx      (cf_rd_ctx),
    .cf_rd_regs     (cf_rd_regs),
    .cf_rd_hdr      (cf_rd_hdr),
    .cf_rd_cx       (cf_rd_cx),
    .cf_wr_valid    (cf_wr_valid),
    .cf_wr_ctx      (cf_wr_ctx),
    .cf_wr_rd       (cf_wr_rd),
    .cf_wr_data     (cf_wr_data),
    .dq_valid       (dq_valid),
    .dq_data        (dq_data),
    .dq_ready       (dq_ready),
    .dq_grant       (dq_grant),
    .dr_valid       (dr_valid),
    .dr_data        (dr_data),
    .op_msg_valid   (op_msg_valid),
    .op_mem_valid   (op_mem_valid),
    .op_mem_write   (op_mem_write),
    .op_ctx         (op_ctx),
    .op_hdr         (op_hdr),
    .op_buf         (op_buf),
    .op_msg_func    (op_msg_func),
    .op_msg_type    (op_msg_type),
    .op_msg_fa      (op_msg_fa),
    .op_msg_fb      (op_msg_fb),
    .op_mem_func    (op_mem_func),
    .op_mem_type    (op_mem_type),
    .op_mem_fa      (op_mem_fa),
    .op_mem_fb      (op_mem_fb),
    .op_msg_room    (op_msg_room),
    .op_mem_room    (op_mem_room),
    .rel_valid      (rel_valid),
    .rel_buf        (rel_buf),
    .uc_cfg_valid   (uc_cfg_valid),
    .uc_cfg_write   (uc_cfg_write),
    .uc_cfg_addr    (uc_cfg_addr),
    .uc_cfg_wdata   (uc_cfg_wdata),
    .uc_cfg_done    (uc_cfg_done),
    .uc_cfg_rdata   (uc_cfg_rdata)
  );

  context_file u_ctx (
    .clk            (clk),
    .rst            (rst),
    .fill_valid     (fill_valid),
    .fill_ctx       (fill_ctx),
    .fill_hdr       (fill_hdr),
    .fill_r0        (fill_r0),
    .fill_core      (fill_core),
    .fill_smask     (fill_smask),
    .fill_buf       (fill_buf),
    .fill_buf_valid (fill_buf_valid),
    .rd_ctx         (cf_rd_ctx),
    .rd_regs        (cf_rd_regs),
    .rd_hdr         (cf_rd_hdr),
    .rd_cx          (cf_rd_cx),
    .wr_valid       (cf_wr_valid),
    .wr_ctx         (cf_wr_ctx),
    .wr_rd          (cf_wr_rd),
    .wr_data        (cf_wr_data),
    .ctx_lines      (ctx_lines)
  );

  // =========================================================================
  // Directory crossbar: grant when the hold runs out, result five cycles later
  // =========================================================================

  // A directory read returns a word made from its line
  function automatic logic [63:0] directory(input logic [25:0] line);
    logic [63:0] mixed;
    mixed = 64'(line) * 64'h9E3779B97F4A7C15;
    return {line[3:0], 4'h1, mixed[55:0]};
  endfunction

  int          grant_delay [2] = '{0, 0};
  logic [1:0]  hub_valid = '0;
  logic [DREQ_W-1:0] hub_data [2];
  int          hub_wait [2];
  logic [4:0]  pipe_valid [2];
  logic [25:0] pipe_line [2][5];

  for (genvar s = 0; s < 2; s++) begin : g_hub
    assign dq_grant[s] = hub_valid[s] & (hub_wait[s] == 0);
    assign dq_ready[s] = ~hub_valid[s] | dq_grant[s];
    assign dr_valid[s] = pipe_valid[s][4];
    assign dr_data[64*s +: 64] = directory(pipe_line[s][4]);

    always @(posedge clk) begin
      if (rst) begin
        hub_valid[s]  <= 1'b0;
        pipe_valid[s] <= '0;
      end else begin
        if (dq_valid[s] && dq_ready[s]) begin
          hub_valid[s] <= 1'b1;
          hub_data[s]  <= dq_data[DREQ_W*s +: DREQ_W];
          hub_wait[s]  <= grant_delay[s];
        end else if (dq_grant[s]) begin
          hub_valid[s] <= 1'b0;
        end else if (hub_valid[s]) begin
          hub_wait[s] <= hub_wait[s] - 1;
        end
        pipe_valid[s] <= {pipe_valid[s][3:0], dq_grant[s] && hub_data[s][Q_OP +: 2] == DOP_READ};
        pipe_line[s][0] <= hub_data[s][Q_LINE +: LINE_W];
        for (int k = 1; k < 5; k++) begin
          pipe_line[s][k] <= pipe_line[s][k-1];
        end
      end
    end
  end

  // =========================================================================
  // Microcode: a copy in the testbench, and the configuration port
  // =========================================================================

  logic [127:0] ucode [512];

  function automatic logic [63:0] slot(input logic [4:0] op, input int fin, input int rd, input int sa,
                                       input int sb, input int pa, input int pb, input int len,
                                       input int imm, input int func);
    return {op, 1'(fin), 2'(rd), 3'(sa), 3'(sb), 6'(pa), 6'(pb), 6'(len), 16'(imm), 16'(func)};
  endfunction

  localparam logic [63:0] NOP = 64'd0;

  task automatic cfg_access(input logic write, input logic [8:0] pc, input logic [127:0] value,
                            output logic [127:0] read);
    @(negedge clk);
    uc_cfg_valid = 1'b1;
    uc_cfg_write = write;
    uc_cfg_addr  = pc;
    uc_cfg_wdata = value;
    do begin
      @(posedge clk);
    end while (!uc_cfg_done);
    read = uc_cfg_rdata;
    @(negedge clk);
    uc_cfg_valid = 1'b0;
  endtask

  task automatic load(input logic [8:0] pc, input logic [63:0] slot1, input logic [63:0] slot0);
    logic [127:0] unused;
    ucode[pc] = {slot1, slot0};
    cfg_access(1'b1, pc, {slot1, slot0}, unused);
  endtask

  // =========================================================================
  // Reference model of a handler
  // =========================================================================

  typedef struct packed {
    logic [1:0]  rd;
    logic [63:0] value;
  } write_t;

  typedef struct packed {
    logic [6:0]   func;
    logic [7:0]   kind;
    logic [25:0]  fa;
    logic [25:0]  fb;
    logic         write;
  } op_t;

  write_t            expected_writes [8][$];
  write_t            expected_reads  [8][2][$];
  logic [DREQ_W-1:0] expected_reqs   [8][2][$];
  op_t               expected_msgs   [8][$];
  op_t               expected_mems   [8][$];
  logic [63:0]       expected_final  [8][4];
  logic [127:0]      context_hdr     [8];
  logic [5:0]        context_buf     [8];
  logic              context_bufv    [8];
  int                expected_bundles [8];

  function automatic logic [63:0] ones(input int n);
    return (n >= 64) ? '1 : ((64'd1 << n) - 64'd1);
  endfunction

  function automatic logic [63:0] field(input logic [63:0] value, input int p, input int n);
    return (value >> p) & ones(n == 0 ? 64 : n);
  endfunction

  task automatic model(input int c, input logic [8:0] start, input logic [63:0] r0,
                       input logic [127:0] hdr, input logic [63:0] cx);
    logic [63:0] r [4];
    logic [8:0]  pc;
    int          steps;
    logic        done;

    r[0] = r0;
    r[1] = '0;
    r[2] = '0;
    r[3] = '0;
    pc    = start;
    steps = 0;
    done  = 1'b0;
    while (!done) begin
      logic [127:0] word;
      logic [63:0]  result [2];
      logic         writes [2];
      logic         reads  [2];
      logic         requests [2];
      logic [DREQ_W-1:0] request [2];
      logic         branch [2];
      logic         jump   [2];
      logic         sends  [2];
      logic         mems   [2];
      op_t          op     [2];
      logic         cancel [2];
      logic         finish;
      logic         taken;
      logic [8:0]   target;
      logic [1:0]   rds [2];

      word   = ucode[pc];
      finish = 1'b0;
      target = '0;
      for (int i = 0; i < 2; i++) begin
        logic [63:0] s;
        int          code;
        int          sa;
        int          sb;
        int          pa;
        int          pb;
        int          len;
        int          len64;
        logic [15:0] imm;
        logic [15:0] func;
        logic [63:0] a;
        logic [63:0] b;
        logic [63:0] fa;
        logic [63:0] compare;
        logic [6:0]  owner;
        logic [31:0] sharers;

        s      = word[64*i +: 64];
        code   = int'(s[63:59]);
        sa     = int'(s[55:53]);
        sb     = int'(s[52:50]);
        pa     = int'(s[49:44]);
        pb     = int'(s[43:38]);
        len    = int'(s[37:32]);
        len64  = (len == 0) ? 64 : len;
        imm    = s[31:16];
        func   = s[15:0];
        rds[i] = s[57:56];
        finish = finish | s[58];

        for (int k = 0; k < 2; k++) begin
          int          sel;
          logic [63:0] v;
          sel = (k == 0) ? sa : sb;
          case (sel)
            4:       v = hdr[63:0];
            5:       v = hdr[127:64];
            6:       v = cx;
            7:       v = {48'd0, imm};
            default: v = r[sel];
          endcase
          if (k == 0) begin
            a = v;
          end else begin
            b = v;
          end
        end

        writes[i]   = 1'b0;
        reads[i]    = 1'b0;
        requests[i] = 1'b0;
        branch[i]   = 1'b0;
        jump[i]     = 1'b0;
        sends[i]    = 1'b0;
        mems[i]     = 1'b0;
        result[i]   = '0;
        request[i]  = '0;
        op[i]       = '0;
        fa          = field(a, pa, len);

        case (code)
          1: begin
            writes[i] = 1'b1;
            result[i] = fa;
          end
          2: begin
            logic [63:0] m;
            m         = ones(len64) << pb;
            writes[i] = 1'b1;
            result[i] = (b & ~m) | ((fa << pb) & m);
          end
          3: begin
            writes[i] = 1'b1;
            if (func[0]) begin
              result[i] = ones(len64) << pb;
            end else begin
              result[i] = (fa < 64) ? (64'd1 << fa[5:0]) : '0;
            end
          end
          4: begin
            writes[i] = 1'b1;
            case (func[1:0])
              2'd0: result[i] = a & b;
              2'd1: result[i] = a | b;
              2'd2: result[i] = a & ~b;
              2'd3: result[i] = a ^ b;
            endcase
          end
          5: begin
            writes[i] = 1'b1;
            if (func[0]) begin
              result[i] = a & (a - 64'd1);
            end else begin
              result[i] = 64'd64;
              for (int k = 63; k >= 0; k--) begin
                if (a[k]) begin
                  result[i] = 64'(k);
                end
              end
            end
          end
          6: begin
            writes[i] = 1'b1;
            for (int k = 0; k < 64; k++) begin
              result[i] = result[i] + 64'(fa[k]);
            end
          end
          7: begin
            branch[i] = 1'b1;
            compare   = (sb == 7) ? {48'd0, imm} : field(b, pb, len);
            case (func[11:9])
              3'd0:    jump[i] = 1'b1;
              3'd1:    jump[i] = fa == compare;
              3'd2:    jump[i] = fa != compare;
              default: jump[i] = 1'b0;
            endcase
            if (jump[i]) begin
              target = func[8:0];
            end
          end
          8: begin
            reads[i]    = 1'b1;
            requests[i] = 1'b1;
            request[i][Q_LINE +: LINE_W] = LINE_W'(field(a, pa, 26));
            request[i][Q_OP +: 2]        = DOP_READ;
            result[i]   = directory(LINE_W'(field(a, pa, 26)));
          end
          9: begin
            requests[i] = 1'b1;
            case (func[5:4])
              2'd0: owner = b[38:32];
              2'd1: owner = cx[38:32];
              2'd2: owner = imm[8:2];
              2'd3: owner = '0;
            endcase
            case (func[7:6])
              2'd0: sharers = b[31:0];
              2'd1: sharers = cx[31:0];
              2'd2: sharers = '1;
              2'd3: sharers = '0;
            endcase
            request[i][Q_LINE +: LINE_W] = LINE_W'(field(a, pa, 26));
            request[i][Q_OP +: 2]        = DOP_WRITE;
            request[i][Q_WAY]            = b[57];
            request[i][Q_FIELDS +: 4]    = func[3:0];
            request[i][Q_LIMIT]          = func[8];
            request[i][Q_WDATA +: 64]    = {23'd0, imm[1:0], owner, sharers};
            request[i][Q_SMASK +: 32]    = cx[31:0];
          end
          10, 11, 12: begin
            op[i].func  = func[6:0];
            op[i].kind  = imm[7:0];
            op[i].fa    = 26'(field(a, pa, 26));
            op[i].fb    = 26'(field(b, pb, 26));
            op[i].write = code == 12;
            sends[i]    = code == 10;
            mems[i]     = code != 10;
          end
          default: begin
          end
        endcase
      end

      taken     = jump[0] | jump[1];
      cancel[0] = jump[1] & word[64 + 12];
      cancel[1] = jump[0] & word[12];

      // Both slots read before either writes
      for (int i = 0; i < 2; i++) begin
        if (!cancel[i]) begin
          if (writes[i]) begin
            r[rds[i]] = result[i];
            expected_writes[c].push_back('{rds[i], result[i]});
          end
          if (reads[i]) begin
            r[rds[i]] = result[i];
            expected_reads[c][i].push_back('{rds[i], result[i]});
          end
          if (requests[i]) begin
            expected_reqs[c][i].push_back(request[i]);
          end
          if (sends[i]) begin
            expected_msgs[c].push_back(op[i]);
          end
          if (mems[i]) begin
            expected_mems[c].push_back(op[i]);
          end
        end
      end

      steps++;
      if (taken) begin
        pc = target;
      end else if (finish) begin
        done = 1'b1;
      end else begin
        pc = pc + 1;
      end
      if (steps > 2000) begin
        fail($sformatf("model of context %0d does not end", c));
        done = 1'b1;
      end
    end
    expected_bundles[c] = steps;
    for (int k = 0; k < 4; k++) begin
      expected_final[c][k] = r[k];
    end
  endtask

  // =========================================================================
  // Context start
  // =========================================================================

  logic [7:0] running = '0;
  logic [7:0] written_seen = '0;
  int         written_cycle [8];
  int         finished = 0;
  int         done_cycle [8];
  int         fill_cycle [8];

  task automatic start(input int c, input logic [8:0] pc, input logic [63:0] r0,
                       input logic [127:0] hdr, input logic [6:0] core, input logic [31:0] smask,
                       input logic [5:0] buffer, input logic has_buffer);
    logic [63:0] cx;
    cx = {17'd0, has_buffer, buffer, 1'b0, core, smask};
    model(c, pc, r0, hdr, cx);
    context_hdr[c]  = hdr;
    context_buf[c]  = buffer;
    context_bufv[c] = has_buffer;
    @(negedge clk);
    fill_valid     = 1'b1;
    fill_ctx       = 3'(c);
    fill_pc        = pc;
    fill_hdr       = hdr;
    fill_r0        = r0;
    fill_core      = core;
    fill_smask     = smask;
    fill_buf       = buffer;
    fill_buf_valid = has_buffer;
    fill_cycle[c]  = cycle;
    @(negedge clk);
    fill_valid = 1'b0;
    running[c] = 1'b1;
    written_seen[c] = 1'b0;
  endtask

  task automatic start_random(input int c, input logic [8:0] pc, input logic [5:0] buffer,
                              input logic has_buffer);
    logic [63:0]  r0;
    logic [127:0] hdr;
    logic [6:0]   core;
    logic [31:0]  smask;
    r0    = random64();
    hdr   = random128();
    core  = 7'(below(96));
    smask = 32'd1 << below(32);
    start(c, pc, r0, hdr, core, smask, buffer, has_buffer);
  endtask

  task automatic start_simple(input int c, input logic [8:0] pc);
    start_random(c, pc, 6'(c), 1'b1);
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (running != 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (running != 0) begin
      fail($sformatf("contexts %b still run after %0d cycles", running, limit));
      running = '0;
    end
  endtask

  // =========================================================================
  // Monitors: every write, request and operation against the model
  // =========================================================================

  // Stimulus changes at the falling edge and the monitors sample at the
  // rising edge, so they see each cycle's settled values.

  typedef struct {
    int         at;
    int         ctx;
    int         port;
    logic [1:0] rd;
  } event_t;

  event_t write_log [$];
  event_t request_log [$];
  event_t msg_log [$];

  always @(posedge clk) begin
    if (!rst) begin
      for (int p = 0; p < 4; p++) begin
        if (cf_wr_valid[p]) begin
          int     c;
          write_t seen;
          c    = int'(cf_wr_ctx[3*p +: 3]);
          seen = '{cf_wr_rd[2*p +: 2], cf_wr_data[64*p +: 64]};
          write_log.push_back('{cycle, c, p, seen.rd});
          if (!running[c]) begin
            fail($sformatf("write port %0d to idle context %0d", p, c));
          end else if (p < 2) begin
            if (expected_writes[c].size() == 0) begin
              fail($sformatf("unexpected write of context %0d r%0d", c, seen.rd));
            end else begin
              expect_equal($sformatf("context %0d bitfield write", c),
                           256'(seen), 256'(expected_writes[c].pop_front()));
            end
          end else begin
            if (expected_reads[c][p-2].size() == 0) begin
              fail($sformatf("unexpected directory result for context %0d", c));
            end else begin
              expect_equal($sformatf("context %0d directory result", c),
                           256'(seen), 256'(expected_reads[c][p-2].pop_front()));
            end
          end
        end
      end

      for (int s = 0; s < 2; s++) begin
        if (dq_valid[s]) begin
          int                c;
          logic [DREQ_W-1:0] seen;
          logic [DREQ_W-1:0] wanted;
          c    = int'(op_ctx);
          seen = dq_data[DREQ_W*s +: DREQ_W];
          request_log.push_back('{cycle, c, s, 2'd0});
          if (!dq_ready[s]) begin
            fail($sformatf("slot %0d request without ready", s));
          end
          if (expected_reqs[c][s].size() == 0) begin
            fail($sformatf("unexpected request of context %0d slot %0d", c, s));
          end else begin
            wanted = expected_reqs[c][s].pop_front();
            if (wanted[Q_OP +: 2] == DOP_READ) begin
              seen = seen & DREQ_W'({2'b11, 26'h3FFFFFF});
            end
            expect_equal($sformatf("context %0d slot %0d request", c, s), 256'(seen), 256'(wanted));
          end
        end
      end

      if (op_msg_valid) begin
        int  c;
        op_t seen;
        c    = int'(op_ctx);
        seen = '{op_msg_func, op_msg_type, op_msg_fa, op_msg_fb, 1'b0};
        msg_log.push_back('{cycle, c, 0, 2'd0});
        if (!op_msg_room[op_msg_type[T_CLASS]]) begin
          fail("send without room");
        end
        if (expected_msgs[c].size() == 0) begin
          fail($sformatf("unexpected send of context %0d", c));
        end else begin
          expect_equal($sformatf("context %0d send", c), 256'(seen), 256'(expected_msgs[c].pop_front()));
        end
        expect_equal("send header", 256'(op_hdr), 256'(context_hdr[c]));
        expect_equal("send buffer", 256'(op_buf), 256'(context_buf[c]));
      end

      if (op_mem_valid) begin
        int  c;
        op_t seen;
        c    = int'(op_ctx);
        seen = '{op_mem_func, op_mem_type, op_mem_fa, op_mem_fb, op_mem_write};
        if (!op_mem_room) begin
          fail("memory operation without room");
        end
        if (expected_mems[c].size() == 0) begin
          fail($sformatf("unexpected memory operation of context %0d", c));
        end else begin
          expect_equal($sformatf("context %0d memory operation", c), 256'(seen),
                       256'(expected_mems[c].pop_front()));
        end
        expect_equal("memory header", 256'(op_hdr), 256'(context_hdr[c]));
      end

      if (rel_valid) begin
        int c;
        c = -1;
        for (int k = 0; k < 8; k++) begin
          if (ctx_done[k]) begin
            c = k;
          end
        end
        if (c < 0 || !context_bufv[c]) begin
          fail("release without an ending context that holds a buffer");
        end else begin
          expect_equal("released buffer", 256'(rel_buf), 256'(context_buf[c]));
        end
      end

      if ($countones(ctx_done) > 1) begin
        fail("two contexts end in one cycle");
      end

      // ctx_written once a run, at the latest with ctx_done
      for (int c = 0; c < 8; c++) begin
        if (ctx_written[c]) begin
          if (!running[c]) begin
            fail($sformatf("ctx_written of context %0d outside a run", c));
          end
          if (written_seen[c]) begin
            fail($sformatf("ctx_written twice in one run of context %0d", c));
          end
          written_seen[c]  = 1'b1;
          written_cycle[c] = cycle;
        end
        if (ctx_done[c] && !written_seen[c]) begin
          fail($sformatf("context %0d ends before its ctx_written", c));
        end
      end

      for (int c = 0; c < 8; c++) begin
        if (ctx_done[c]) begin
          if (!running[c]) begin
            fail($sformatf("context %0d ends twice", c));
          end
          if (context_bufv[c] && !rel_valid) begin
            fail($sformatf("context %0d ends without releasing its buffer", c));
          end
          for (int k = 0; k < 4; k++) begin
            expect_equal($sformatf("context %0d final r%0d", c, k),
                         256'(u_ctx.regs[c][k]), 256'(expected_final[c][k]));
          end
          if (expected_writes[c].size() != 0 || expected_msgs[c].size() != 0 ||
              expected_mems[c].size() != 0 || expected_reqs[c][0].size() != 0 ||
              expected_reqs[c][1].size() != 0 || expected_reads[c][0].size() != 0 ||
              expected_reads[c][1].size() != 0) begin
            fail($sformatf("context %0d ends with expected work left", c));
          end
          running[c]    = 1'b0;
          done_cycle[c] = cycle;
          finished++;
        end
      end

      if (ctx_idle !== (running == 0)) begin
        fail($sformatf("ctx_idle is %b while contexts %b run", ctx_idle, running));
      end
    end
  end

  // Control outputs are never unknown once reset has been applied
  always @(posedge clk) begin
    if (!rst) begin
      if ($isunknown({ctx_done, ctx_idle, cf_wr_valid, dq_valid, op_msg_valid, op_mem_valid,
                      rel_valid, uc_cfg_done})) begin
        fail("unknown control output");
      end
    end
  end

  // =========================================================================
  // Coverage of the hazard cases, each of which must occur
  // =========================================================================

  typedef enum int {
    COVER_KILL,
    COVER_STALL,
    COVER_TAKEN,
    COVER_NOT_TAKEN,
    COVER_CANCEL,
    COVER_FORWARD,
    COVER_RESULT_BYPASS,
    COVER_RETURN_NOW,
    COVER_RETURN_NEXT,
    COVER_BACK_TO_BACK,
    COVER_END_OVERRIDDEN,
    COVER_SAME_EDGE,
    COVER_COUNT
  } cover_t;

  int covered [COVER_COUNT];
  int last_issue_ctx = -1;

  always @(posedge clk) begin
    if (!rst) begin
      logic go;
      go = u_issue.go;
      if (u_issue.kill) begin
        covered[COVER_KILL]++;
      end
      if (u_issue.rv && u_issue.hazard) begin
        covered[COVER_STALL]++;
      end
      if (u_issue.taken) begin
        covered[COVER_TAKEN]++;
        if (u_issue.x_finish) begin
          covered[COVER_END_OVERRIDDEN]++;
        end
      end
      if (go && u_issue.x_branch && !u_issue.taken) begin
        covered[COVER_NOT_TAKEN]++;
      end
      if (go && u_issue.enable != 2'b11) begin
        covered[COVER_CANCEL]++;
      end
      if (u_issue.rv && !u_issue.hazard) begin
        logic [3:0] read;
        logic [3:0] result_bypass;
        logic [3:0] return_now;
        logic [3:0] return_next;
        read = u_issue.d_sources[0] | u_issue.d_sources[1];
        result_bypass = {|u_issue.g_register[3].from_write, |u_issue.g_register[2].from_write,
                         |u_issue.g_register[1].from_write, |u_issue.g_register[0].from_write};
        return_now    = {|u_issue.g_register[3].from_ret_now, |u_issue.g_register[2].from_ret_now,
                         |u_issue.g_register[1].from_ret_now, |u_issue.g_register[0].from_ret_now};
        if (({|u_issue.r_from_exec[3], |u_issue.r_from_exec[2], |u_issue.r_from_exec[1],
              |u_issue.r_from_exec[0]} & u_issue.r_loads) != 0) begin
          covered[COVER_FORWARD]++;
        end
        return_next = {|u_issue.r_from_ret[3], |u_issue.r_from_ret[2],
                       |u_issue.r_from_ret[1], |u_issue.r_from_ret[0]};
        if ((result_bypass & read) != 0) begin
          covered[COVER_RESULT_BYPASS]++;
        end
        if ((return_now & read) != 0) begin
          covered[COVER_RETURN_NOW]++;
        end
        if ((return_next & u_issue.r_loads) != 0) begin
          covered[COVER_RETURN_NEXT]++;
        end
      end
      if (go && int'(u_issue.xc) == last_issue_ctx) begin
        covered[COVER_BACK_TO_BACK]++;
      end
      for (int p = 0; p < 2; p++) begin
        for (int q = 2; q < 4; q++) begin
          if (cf_wr_valid[p] && cf_wr_valid[q] && cf_wr_ctx[3*p +: 3] == cf_wr_ctx[3*q +: 3] &&
              cf_wr_rd[2*p +: 2] == cf_wr_rd[2*q +: 2]) begin
            covered[COVER_SAME_EDGE]++;
          end
        end
      end
      last_issue_ctx = go ? int'(u_issue.xc) : -1;
    end
  end

  // Bitfield results reach the context file one cycle after their bundle
  // issues, and directory requests leave in the issue cycle
  localparam int WRITE_LAG = 1;

  // Cycle of the n-th bitfield write of a context since a log position
  function automatic int write_at(input int from, input int c, input int n);
    int count;
    count = 0;
    for (int k = from; k < write_log.size(); k++) begin
      if (write_log[k].ctx == c && write_log[k].port < 2) begin
        if (count == n) begin
          return write_log[k].at;
        end
        count++;
      end
    end
    return -1;
  endfunction

  // =========================================================================
  // Random handlers
  // =========================================================================

  // One random slot; kinds: 0 bitfield, 1 branch, 2 DRD, 3 DWR, 4 SEND,
  // 5 MRD or MWR, 6 reserved code or NOP
  function automatic int random_source();
    int high;
    high = below(4);
    return (high == 0) ? 4 + below(4) : below(4);
  endfunction

  // An operation with random fields
  function automatic logic [63:0] random_fields(input logic [4:0] op, input int fin, input int rd,
                                                input int sa, input int sb, input int func, input int imm);
    int pa;
    int pb;
    int len;
    int width;
    pa  = below(64);
    pb  = below(64);
    len = below(64);
    // A branch compares both fields in place, with an immediate that fits
    if (op == OP_BR) begin
      pb    = pa;
      width = ((len == 0) ? 64 : len) < 64 - pa ? ((len == 0) ? 64 : len) : 64 - pa;
      if (width < 16) begin
        imm = imm & ((1 << width) - 1);
      end
    end
    return slot(op, fin, rd, sa, sb, pa, pb, len, imm, func);
  endfunction

  function automatic logic [63:0] random_slot(input int kind, input int rd, input int fin,
                                              input int target);
    logic [4:0] op;
    int         imm;
    int         sa;
    int         sb;
    int         func;
    sa   = random_source();
    sb   = random_source();
    func = below(65536);
    imm  = below(65536) | (kind == 4 ? 'h80 : 0);
    case (kind)
      0:       op = 5'(1 + below(6));
      1: begin
        op   = OP_BR;
        func = (func & 'hF000) | (below(4) << 9) | target;
        if (below(3) == 0) begin
          sb = 7;
        end
      end
      2:       op = OP_DRD;
      3: begin
        // Random handlers close at END only, and send class 1 only
        op   = OP_DWR;
        func = func & ~(1 << 9);
      end
      4:       op = OP_SEND;
      5:       op = (below(2) == 0) ? OP_MRD : OP_MWR;
      default: op = (below(2) == 0) ? OP_NOP : 5'(13 + below(19));
    endcase
    return random_fields(op, fin, rd, sa, sb, func, imm);
  endfunction

  // A handler of length bundles from base; branches go forward only, so
  // every handler ends
  task automatic random_handler(input logic [8:0] base, input int length);
    for (int k = 0; k < length; k++) begin
      logic [63:0] s [2];
      int          kind [2];
      int          rd [2];
      int          fin;
      int          last;
      last = (k == length - 1) ? 1 : 0;
      for (int i = 0; i < 2; i++) begin
        int roll;
        roll = below(20);
        if (roll < 10) begin
          kind[i] = 0;
        end else if (roll < 12) begin
          kind[i] = 1;
        end else if (roll < 14) begin
          kind[i] = 2;
        end else if (roll < 15) begin
          kind[i] = 3;
        end else if (roll < 16) begin
          kind[i] = 4;
        end else if (roll < 17) begin
          kind[i] = 5;
        end else begin
          kind[i] = 6;
        end
        rd[i] = below(4);
      end
      if (kind[0] == 1 && kind[1] == 1) begin
        kind[1] = 0;
      end
      if (kind[0] == 4 && kind[1] == 4) begin
        kind[1] = 0;
      end
      if (kind[0] == 5 && kind[1] == 5) begin
        kind[1] = 0;
      end
      for (int i = 0; i < 2; i++) begin
        if (kind[i] == 1 && last == 1) begin
          kind[i] = 0;
        end
      end
      if (rd[1] == rd[0]) begin
        rd[1] = (rd[0] + 1 + below(3)) % 4;
      end
      fin = (last == 1 || below(6) == 0) ? 1 + below(2) : 0;
      for (int i = 0; i < 2; i++) begin
        int target;
        target = int'(base) + k + 1 + below(length - k);
        if (target > int'(base) + length - 1) begin
          target = int'(base) + length - 1;
        end
        s[i] = random_slot(kind[i], rd[i], (fin == i + 1) ? 1 : 0, target % 512);
      end
      load(9'((int'(base) + k) % 512), s[1], s[0]);
    end
  endtask

  // =========================================================================
  // Tests
  // =========================================================================

  task automatic test_config();
    logic [127:0] read;
    logic [127:0] value [4];
    for (int k = 0; k < 4; k++) begin
      value[k] = random128();
      load(9'(300 + k), value[k][127:64], value[k][63:0]);
    end
    for (int k = 0; k < 4; k++) begin
      cfg_access(1'b0, 9'(300 + k), '0, read);
      expect_equal($sformatf("microcode read back of bundle %0d", 300 + k), 256'(read), 256'(value[k]));
    end
  endtask

  // Each bitfield operation alone, with results checked by the model
  task automatic test_operations();
    logic [8:0] base;
    base = 0;
    for (int code = 1; code <= 6; code++) begin
      for (int variant = 0; variant < 4; variant++) begin
        int          func;
        logic [63:0] first;
        logic [63:0] second;
        logic [63:0] third;
        func   = (code == 4) ? variant : variant & 1;
        first  = random_fields(5'(code), 0, 1, 0, 4, func, below(65536));
        second = random_fields(5'(code), 0, 3, 5, 1, func, below(65536));
        third  = random_fields(5'(code), 1, 2, 1, 6, func, below(65536));
        load(base, NOP, first);
        load(base + 1, second, third);
        start_simple(0, base);
        wait_idle(100);
        base = base + 2;
      end
    end
    // Reserved codes issue as NOP
    load(base, slot(13, 0, 1, 0, 0, 0, 0, 0, 0, 0), slot(31, 1, 2, 0, 0, 0, 0, 0, 0, 0));
    start_simple(0, base);
    wait_idle(100);
  endtask

  // A dependent EXT issues in the next cycle
  task automatic test_bypass();
    int mark;
    int first;
    load(100, NOP, slot(OP_EXT, 0, 1, 0, 0, 3, 0, 40, 0, 0));
    load(101, NOP, slot(OP_EXT, 0, 2, 1, 0, 1, 0, 0, 0, 0));
    load(102, slot(OP_INS, 0, 0, 2, 1, 2, 7, 9, 0, 0), slot(OP_CNT, 0, 3, 2, 0, 0, 0, 0, 0, 0));
    load(103, NOP, slot(OP_LOGIC, 1, 1, 3, 0, 0, 0, 0, 0, 3));
    mark = write_log.size();
    start_simple(0, 100);
    wait_idle(100);
    first = write_at(mark, 0, 0);
    checks++;
    if (write_at(mark, 0, 1) != first + 1 || write_at(mark, 0, 2) != first + 2 ||
        write_at(mark, 0, 4) != first + 3) begin
      fail($sformatf("dependent bundles did not issue in consecutive cycles: %0d %0d %0d %0d",
                     first, write_at(mark, 0, 1), write_at(mark, 0, 2), write_at(mark, 0, 4)));
    end
  endtask

  // A taken branch costs its context one bubble; a guard cancels the other slot
  task automatic test_branch();
    int mark;
    int first;
    // Always taken, without guard: the EXT of the branch bundle writes
    load(110, slot(OP_BR, 0, 0, 0, 0, 0, 0, 0, 0, 114), slot(OP_EXT, 0, 1, 0, 0, 0, 0, 8, 0, 0));
    load(111, NOP, slot(OP_EXT, 1, 2, 0, 0, 0, 0, 8, 0, 0));
    load(114, NOP, slot(OP_EXT, 1, 3, 0, 0, 8, 0, 8, 0, 0));
    mark = write_log.size();
    start_simple(0, 110);
    wait_idle(100);
    first = write_at(mark, 0, 0);
    checks++;
    if (write_at(mark, 0, 1) != first + 2) begin
      fail($sformatf("taken branch: target issued %0d cycles after the branch",
                     write_at(mark, 0, 1) - first));
    end

    // Equal compare against the immediate, guarded: the other slot is cancelled
    load(120, slot(OP_EXT, 0, 1, 0, 0, 0, 0, 8, 0, 0),
                 slot(OP_BR, 0, 0, 7, 7, 0, 0, 16, 'h00AB, (1 << 12) | (1 << 9) | 123));
    load(121, NOP, slot(OP_EXT, 1, 2, 0, 0, 0, 0, 8, 0, 0));
    load(123, NOP, slot(OP_EXT, 1, 3, 0, 0, 0, 0, 8, 0, 0));
    mark = write_log.size();
    start_simple(1, 120);
    wait_idle(100);
    checks++;
    if (write_at(mark, 1, 1) != -1) begin
      fail("guarded taken branch did not cancel the other slot");
    end

    // Not equal, not taken: falls through and END takes effect in the branch bundle
    load(124, slot(OP_EXT, 1, 1, 0, 0, 0, 0, 8, 0, 0),
                 slot(OP_BR, 0, 0, 0, 0, 0, 0, 8, 0, (2 << 9) | 127));
    start_simple(2, 124);
    wait_idle(100);

    // A taken branch overrides END in its own bundle
    load(160, slot(OP_EXT, 1, 1, 0, 0, 0, 0, 8, 0, 0),
                 slot(OP_BR, 0, 0, 0, 0, 0, 0, 8, 0, 162));
    load(161, NOP, slot(OP_EXT, 1, 2, 0, 0, 0, 0, 8, 0, 0));
    load(162, NOP, slot(OP_EXT, 1, 3, 0, 0, 8, 0, 8, 0, 0));
    start_simple(2, 160);
    wait_idle(100);

    // Not taken, then straight on: the bundle behind the branch issues next
    // and fetch resumes behind it
    load(164, slot(OP_EXT, 0, 1, 0, 0, 0, 0, 8, 0, 0),
                 slot(OP_BR, 0, 0, 0, 0, 0, 0, 8, 0, (2 << 9) | 170));
    load(165, NOP, slot(OP_EXT, 0, 2, 1, 0, 1, 0, 8, 0, 0));
    load(166, NOP, slot(OP_EXT, 0, 3, 2, 0, 1, 0, 8, 0, 0));
    load(167, NOP, slot(OP_EXT, 1, 1, 3, 0, 1, 0, 8, 0, 0));
    mark = write_log.size();
    start_simple(2, 164);
    wait_idle(100);
    first = write_at(mark, 2, 0);
    checks++;
    if (write_at(mark, 2, 1) != first + 1) begin
      fail($sformatf("not-taken branch: next bundle issued %0d cycles after the branch",
                     write_at(mark, 2, 1) - first));
    end
    $display("not-taken branch: later bundles issue %0d and %0d cycles after it",
             write_at(mark, 2, 2) - first, write_at(mark, 2, 3) - first);

    // A branch right behind a branch: not taken, then taken
    load(170, slot(OP_EXT, 0, 1, 0, 0, 0, 0, 8, 0, 0),
                 slot(OP_BR, 0, 0, 0, 0, 0, 0, 8, 0, (2 << 9) | 175));
    load(171, slot(OP_EXT, 0, 2, 0, 0, 8, 0, 8, 0, 0), slot(OP_BR, 0, 0, 0, 0, 0, 0, 0, 0, 177));
    load(172, NOP, slot(OP_EXT, 1, 3, 0, 0, 16, 0, 8, 0, 0));
    load(175, NOP, slot(OP_EXT, 1, 3, 0, 0, 24, 0, 8, 0, 0));
    load(177, NOP, slot(OP_EXT, 1, 1, 0, 0, 32, 0, 8, 0, 0));
    start_simple(3, 170);
    wait_idle(100);

    // Taken, with a branch in its fall-through that must not steer fetch
    load(180, slot(OP_EXT, 0, 1, 0, 0, 0, 0, 8, 0, 0), slot(OP_BR, 0, 0, 0, 0, 0, 0, 0, 0, 184));
    load(181, slot(OP_EXT, 1, 2, 0, 0, 8, 0, 8, 0, 0), slot(OP_BR, 0, 0, 0, 0, 0, 0, 0, 0, 186));
    load(184, NOP, slot(OP_EXT, 0, 3, 0, 0, 16, 0, 8, 0, 0));
    load(185, NOP, slot(OP_EXT, 1, 1, 3, 0, 4, 0, 8, 0, 0));
    load(186, NOP, slot(OP_EXT, 1, 2, 0, 0, 24, 0, 8, 0, 0));
    start_simple(3, 180);
    wait_idle(100);
  endtask

  // A directory result reaches a dependent bundle 6 cycles after the DRD
  task automatic test_directory_read(input int delay);
    int mark;
    int issued;
    int used;
    grant_delay[0] = delay;
    load(130, NOP, slot(OP_DRD, 0, 2, 0, 0, 4, 0, 0, 0, 0));
    load(131, NOP, slot(OP_EXT, 1, 3, 2, 0, 0, 0, 0, 0, 0));
    mark = write_log.size();
    issued = request_log.size();
    start_simple(3, 130);
    wait_idle(100);
    used = write_at(mark, 3, 0);
    checks++;
    if (request_log.size() <= issued) begin
      fail("no directory request");
    end else if (used - WRITE_LAG - request_log[issued].at != 6 + delay) begin
      fail($sformatf("DRD to dependent EXT took %0d cycles with %0d cycles of contention",
                     used - WRITE_LAG - request_log[issued].at, delay));
    end
    grant_delay[0] = 0;
  endtask

  // END waits for the grant of every DWR of the context
  task automatic test_end_waits();
    int issued;
    grant_delay[1] = 9;
    load(140, slot(OP_DWR, 1, 0, 0, 0, 0, 0, 0, 'h0005, 'h01DF), NOP);
    issued = request_log.size();
    start(4, 140, 64'h0123_4567_89AB_CDEF, 128'h0, 7'd5, 32'h0000_0100, 6'd33, 1'b1);
    wait_idle(100);
    checks++;
    if (request_log.size() <= issued) begin
      fail("no DWR request");
    end else if (done_cycle[4] != request_log[issued].at + 1 + 9 + 2) begin
      fail($sformatf("context ended %0d cycles after its DWR, granted after %0d",
                     done_cycle[4] - request_log[issued].at, 1 + 9));
    end
    grant_delay[1] = 0;
  endtask

  // Eight busy contexts issue in turn
  task automatic test_round_robin();
    int mark;
    for (int k = 0; k < 16; k++) begin
      load(9'(200 + k), slot(OP_EXT, 0, 2, 1, 0, 1, 0, 0, 0, 0),
                        slot(OP_EXT, (k == 15) ? 1 : 0, 1, 0, 0, 1, 0, 0, 0, 0));
    end
    mark = write_log.size();
    for (int c = 0; c < 8; c++) begin
      start_simple(c, 200);
    end
    wait_idle(400);
    // Once all eight run, every window of eight issue cycles holds each context once
    begin
      int order [$];
      for (int k = mark; k < write_log.size(); k++) begin
        if (write_log[k].port == 0) begin
          order.push_back(write_log[k].ctx);
        end
      end
      checks++;
      for (int k = 24; k + 8 < 72 && k + 8 < order.size(); k++) begin
        if (order[k + 8] != order[k]) begin
          fail($sformatf("round robin: issue %0d from context %0d, issue %0d from %0d",
                         k, order[k], k + 8, order[k + 8]));
          break;
        end
      end
    end
  endtask

  // A DWR with func[9] closes the access: ctx_written follows its delayed
  // grant, and the class-0 send behind it does not wait for ctx_written.
  // END closes a handler without the flag, but not an END that a taken
  // branch overrides, so the second write of that handler is allowed.
  task automatic test_closing();
    int issued;
    int sent;

    grant_delay[0] = 9;
    load(160, NOP, slot(OP_DWR, 0, 0, 0, 0, 0, 0, 0, 'h0005, 'h0202));
    load(161, NOP, slot(OP_SEND, 0, 0, 4, 0, 3, 5, 0, 'h0010, 'h0001));
    load(162, NOP, slot(OP_NOP, 1, 0, 0, 0, 0, 0, 0, 0, 0));
    issued = request_log.size();
    sent   = msg_log.size();
    start(2, 160, 64'h0123_4567_89AB_CDEF, 128'h0, 7'd5, 32'h0000_0100, 6'd33, 1'b1);
    wait_idle(100);
    checks++;
    if (request_log.size() <= issued || msg_log.size() <= sent) begin
      fail("closing handler: no DWR or no send");
    end else begin
      if (written_cycle[2] <= request_log[issued].at + 9 + 1) begin
        fail($sformatf("ctx_written %0d cycles after a DWR granted after %0d",
                       written_cycle[2] - request_log[issued].at, 9 + 1));
      end
      if (msg_log[sent].at >= written_cycle[2]) begin
        fail("the class-0 send waited for ctx_written");
      end
      if (written_cycle[2] > done_cycle[2]) begin
        fail("ctx_written after ctx_done");
      end
    end
    grant_delay[0] = 0;

    // END with a taken branch, then the closing END
    load(170, slot(OP_BR, 1, 0, 0, 0, 0, 0, 0, 0, 171), slot(OP_DWR, 1, 0, 0, 0, 0, 0, 0, 'h0005, 'h0002));
    load(171, NOP, slot(OP_DWR, 1, 0, 0, 0, 0, 0, 0, 'h0001, 'h0002));
    issued = request_log.size();
    start(3, 170, 64'h0123_4567_89AB_CDEF, 128'h0, 7'd5, 32'h0000_0100, 6'd33, 1'b1);
    wait_idle(100);
    checks++;
    if (request_log.size() != issued + 2) begin
      fail($sformatf("branch over END: %0d directory writes, expected 2", request_log.size() - issued));
    end else if (written_cycle[3] <= request_log[issued + 1].at) begin
      fail("branch over END: ctx_written before the second write");
    end
  endtask

  // Sends wait for room of their class
  task automatic test_send_room();
    int mark;
    load(150, slot(OP_SEND, 0, 0, 4, 0, 3, 5, 0, 'h0092, 'h0055), slot(OP_EXT, 0, 1, 0, 0, 0, 0, 8, 0, 0));
    load(151, slot(OP_MWR, 1, 0, 5, 1, 7, 2, 0, 'h0043, 'h0011), slot(OP_EXT, 0, 2, 1, 0, 0, 0, 8, 0, 0));
    op_msg_room = 2'b01;
    op_mem_room = 1'b0;
    mark = msg_log.size();
    start_simple(5, 150);
    repeat (20) @(negedge clk);
    checks++;
    if (msg_log.size() != mark) begin
      fail("class 1 send issued without room");
    end
    op_msg_room = 2'b11;
    repeat (20) @(negedge clk);
    checks++;
    if (!running[5]) begin
      fail("memory write issued without room");
    end
    op_mem_room = 1'b1;
    wait_idle(100);
  endtask

  // Many random handlers on all contexts, with contention and back-pressure
  task automatic test_random(input int handlers, input int runs);
    logic [8:0] base [16];
    int         length [16];
    int         started;
    for (int h = 0; h < handlers; h++) begin
      length[h] = 1 + below(10);
      base[h]   = 9'(h * 24 + below(2));
      random_handler(base[h], length[h]);
    end
    started = 0;
    while (started < runs) begin
      @(negedge clk);
      grant_delay[0] = (below(4) == 0) ? below(4) : 0;
      grant_delay[1] = (below(4) == 0) ? below(4) : 0;
      op_msg_room    = (below(8) == 0) ? 2'(below(4)) : 2'b11;
      op_mem_room    = below(8) != 0;
      if (below(3) == 0) begin
        for (int c = 0; c < 8; c++) begin
          if (!running[c] && started < runs) begin
            int          h;
            logic [5:0]  buffer;
            logic        has_buffer;
            h          = below(handlers);
            buffer     = 6'(below(64));
            has_buffer = below(2) == 1;
            start_random(c, base[h], buffer, has_buffer);
            started++;
            break;
          end
        end
      end
    end
    op_msg_room    = 2'b11;
    op_mem_room    = 1'b1;
    grant_delay[0] = 0;
    grant_delay[1] = 0;
    wait_idle(5000);
  endtask

  // =========================================================================
  // Sequence
  // =========================================================================

  initial begin
    fill_ctx       = '0;
    fill_pc        = '0;
    fill_hdr       = '0;
    fill_r0        = '0;
    fill_core      = '0;
    fill_smask     = '0;
    fill_buf       = '0;
    fill_buf_valid = 1'b0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    test_config();
    test_operations();
    test_bypass();
    test_branch();
    test_directory_read(0);
    test_directory_read(3);
    test_end_waits();
    test_closing();
    test_round_robin();
    test_send_room();
    for (int round = 0; round < 8; round++) begin
      test_random(16, 300);
    end

    if (finished == 0) begin
      fail("no handler ran");
    end
    for (int k = 0; k < COVER_COUNT; k++) begin
      cover_t which;
      which = cover_t'(k);
      $display("cover %s %0d", which.name(), covered[k]);
      if (covered[k] == 0) begin
        fail($sformatf("case %s never occurred", which.name()));
      end
    end
    if (errors == 0) begin
      $display("PASS issue_tb: %0d handlers, %0d checks", finished, checks);
    end else begin
      $display("FAIL issue_tb: %0d errors in %0d checks", errors, checks);
      $error("issue_tb failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL issue_tb: time-out");
    $error("issue_tb timed out");
    $finish;
  end

endmodule
