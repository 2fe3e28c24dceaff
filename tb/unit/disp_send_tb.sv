// ---------------------------------------------------------------------------
// disp_send_tb.sv  Send unit test: composition, queues, room and claims
// ---------------------------------------------------------------------------

module disp_send_tb;

  // -------------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [9:0]   node_id = '0;
  logic         op_msg_valid = 1'b0;
  logic         op_mem_valid = 1'b0;
  logic         op_mem_write = 1'b0;
  logic [2:0]   op_ctx = '0;
  logic [127:0] op_hdr = '0;
  logic [5:0]   op_buf = '0;
  logic [6:0]   op_msg_func = '0;
  logic [7:0]   op_msg_type = '0;
  logic [25:0]  op_msg_fa = '0;
  logic [25:0]  op_msg_fb = '0;
  logic [6:0]   op_mem_func = '0;
  logic [7:0]   op_mem_type = '0;
  logic [25:0]  op_mem_fa = '0;
  logic [25:0]  op_mem_fb = '0;
  logic [1:0]   op_msg_room;
  logic         op_mem_room;
  logic         tx_push_valid;
  logic [127:0] tx_push_hdr;
  logic         tx_push_data;
  logic [5:0]   tx_push_buf;
  logic [1:0]   tx_room = '0;
  logic         mc_push_valid;
  logic         mc_push_write;
  logic [25:0]  mc_push_line;
  logic [5:0]   mc_push_buf;
  logic         mc_push_reply;
  logic [127:0] mc_push_hdr;
  logic         mc_room = 1'b0;
  logic         claim_msg_valid;
  logic [5:0]   claim_msg_buf;
  logic         claim_mem_valid;
  logic [5:0]   claim_mem_buf;

  always #5 clk = ~clk;

  send u_dut (
    .clk             (clk),
    .rst             (rst),
    .node_id         (node_id),
    .op_msg_valid    (op_msg_valid),
    .op_mem_valid    (op_mem_valid),
    .op_mem_write    (op_mem_write),
    .op_ctx          (op_ctx),
    .op_hdr          (op_hdr),
    .op_buf          (op_buf),
    .op_msg_func     (op_msg_func),
    .op_msg_type     (op_msg_type),
    .op_msg_fa       (op_msg_fa),
    .op_msg_fb       (op_msg_fb),
    .op_mem_func     (op_mem_func),
    .op_mem_type     (op_mem_type),
    .op_mem_fa       (op_mem_fa),
    .op_mem_fb       (op_mem_fb),
    .op_msg_room     (op_msg_room),
    .op_mem_room     (op_mem_room),
    .tx_push_valid   (tx_push_valid),
    .tx_push_hdr     (tx_push_hdr),
    .tx_push_data    (tx_push_data),
    .tx_push_buf     (tx_push_buf),
    .tx_room         (tx_room),
    .mc_push_valid   (mc_push_valid),
    .mc_push_write   (mc_push_write),
    .mc_push_line    (mc_push_line),
    .mc_push_buf     (mc_push_buf),
    .mc_push_reply   (mc_push_reply),
    .mc_push_hdr     (mc_push_hdr),
    .mc_room         (mc_room),
    .claim_msg_valid (claim_msg_valid),
    .claim_msg_buf   (claim_msg_buf),
    .claim_mem_valid (claim_mem_valid),
    .claim_mem_buf   (claim_mem_buf)
  );

  // -------------------------------------------------------------------------
  // Reference composition, field by field from the message format
  // -------------------------------------------------------------------------

  function automatic logic [127:0] expected_hdr(input logic [127:0] h, input logic [6:0] func,
                                                input logic [7:0] mtype, input logic [25:0] fa,
                                                input logic [25:0] fb, input logic [9:0] node);
    logic [127:0] m;

    m = '0;
    // Source: NODE_ID {port[9:8], y[7:4], x[3:0]}
    m[127:124] = node[3:0];
    m[123:120] = node[7:4];
    m[119:118] = node[9:8];

    // Destination
    case (func[1:0])
      2'd0: begin
        m[117:114] = h[127:124];
        m[113:110] = h[123:120];
        m[109:108] = h[119:118];
      end
      2'd1: begin
        // Core number {y[1:0], x[2:0], port[1:0]}
        m[117:114] = {1'b0, fa[4:2]};
        m[113:110] = {2'b00, fa[6:5]};
        m[109:108] = fa[1:0];
      end
      2'd2: begin
        // Stop {y[1:0], x[2:0]}, its shared agent
        m[117:114] = {1'b0, fa[2:0]};
        m[113:110] = {2'b00, fa[4:3]};
        m[109:108] = 2'd3;
      end
      default: begin
        m[117:114] = h[65:62];
        m[113:110] = h[61:58];
        m[109:108] = h[57:56];
      end
    endcase

    m[107:100] = mtype;
    m[99:92]   = (func[1:0] == 2'd3) ? h[55:48] : h[99:92];
    m[91:66]   = func[6] ? fb : h[91:66];

    // Requester fields
    case (func[3:2])
      2'd0: m[65:48] = '0;
      2'd1: begin
        m[65:62] = h[127:124];
        m[61:58] = h[123:120];
        m[57:56] = h[119:118];
        m[55:48] = h[99:92];
      end
      2'd2: m[65:48] = h[65:48];
      default: begin
        m[65:62] = node[3:0];
        m[61:58] = node[7:4];
        m[57:56] = node[9:8];
        m[55:48] = 8'd0;
      end
    endcase

    m[47:40] = func[5] ? fb[7:0] : 8'd0;
    return m;
  endfunction

  // -------------------------------------------------------------------------
  // Scoreboard
  // -------------------------------------------------------------------------

  typedef struct {
    logic [127:0] hdr;
    logic         data;
    logic [5:0]   buf_id;
  } msg_t;

  typedef struct {
    logic         write;
    logic [25:0]  line;
    logic [5:0]   buf_id;
    logic         reply;
    logic [127:0] hdr;
  } mem_t;

  msg_t msg_expect [2][$];
  mem_t mem_expect [$];
  int   claim_msg_expect [$];
  int   claim_mem_expect [$];

  int   errors = 0;
  int   cycle = 0;
  int   msgs_taken = 0;
  int   mems_taken = 0;
  int   msgs_out = 0;
  int   mems_out = 0;
  int   room_low = 0;
  int   seen_mode [4][4];
  int   seen_mem_mode [4];

  // Knobs
  int   tx_room_pct = 100;
  int   mc_room_pct = 100;
  int   issue_pct   = 100;

  function automatic void fail(input string text);
    errors++;
    $display("FAIL [cycle %0d] %s", cycle, text);
  endfunction

  // -------------------------------------------------------------------------
  // Issue model: an operation only where its room is high
  // -------------------------------------------------------------------------

  bit pending_claim_msg;
  bit pending_claim_mem;
  int pending_claim_msg_buf;
  int pending_claim_mem_buf;

  always @(negedge clk) begin
    logic [7:0] mtype;
    bit         want_msg;
    bit         want_mem;

    if (!rst) begin
      // Fresh operands every cycle, so a late capture shows
      op_hdr      = {$urandom(), $urandom(), $urandom(), $urandom()};
      op_buf      = 6'($urandom());
      op_ctx      = 3'($urandom());
      op_msg_func = 7'($urandom());
      op_msg_fa   = 26'($urandom());
      op_msg_fb   = 26'($urandom());
      op_mem_func = 7'($urandom());
      op_mem_fa   = 26'($urandom());
      op_mem_fb   = 26'($urandom());
      op_mem_write = $urandom_range(1);
      mtype       = 8'($urandom());
      op_msg_type = mtype;
      op_mem_type = 8'($urandom());

      want_msg = ($urandom_range(99) < issue_pct) && op_msg_room[mtype[7]];
      want_mem = ($urandom_range(99) < issue_pct) && op_mem_room;
      op_msg_valid = want_msg;
      op_mem_valid = want_mem;

      tx_room[0] = $urandom_range(99) < tx_room_pct;
      tx_room[1] = $urandom_range(99) < tx_room_pct;
      mc_room    = $urandom_range(99) < mc_room_pct;
    end
  end

  always @(posedge clk) begin
    msg_t msg;
    mem_t mem;
    msg_t want;
    mem_t want_mem;
    int   k;

    cycle++;

    // Claims follow their operation by one cycle
    if (cycle > 1 && claim_msg_valid !== pending_claim_msg) fail($sformatf("message claim %b, expected %b", claim_msg_valid, pending_claim_msg));
    else if (claim_msg_valid && claim_msg_buf != 6'(pending_claim_msg_buf)) fail("message claim names the wrong buffer");
    if (cycle > 1 && claim_mem_valid !== pending_claim_mem) fail($sformatf("memory claim %b, expected %b", claim_mem_valid, pending_claim_mem));
    else if (claim_mem_valid && claim_mem_buf != 6'(pending_claim_mem_buf)) fail("memory claim names the wrong buffer");
    pending_claim_msg = 1'b0;
    pending_claim_mem = 1'b0;

    if (!rst) begin
      if (!op_msg_room[0] || !op_msg_room[1] || !op_mem_room) room_low++;

      // Operations taken
      if (op_msg_valid) begin
        msg.hdr    = expected_hdr(op_hdr, op_msg_func, op_msg_type, op_msg_fa, op_msg_fb, node_id);
        msg.data   = op_msg_func[4];
        msg.buf_id = op_buf;
        msg_expect[op_msg_type[7]].push_back(msg);
        seen_mode[op_msg_func[1:0]][op_msg_func[3:2]]++;
        msgs_taken++;
        pending_claim_msg     = op_msg_func[4];
        pending_claim_msg_buf = op_buf;
      end
      if (op_mem_valid) begin
        mem.write  = op_mem_write;
        mem.line   = op_mem_func[6] ? op_mem_fb : op_hdr[91:66];
        mem.buf_id = op_buf;
        mem.reply  = !op_mem_write && op_mem_func[4];
        mem.hdr    = expected_hdr(op_hdr, op_mem_func, op_mem_type, op_mem_fa, op_mem_fb, node_id);
        mem_expect.push_back(mem);
        if (!op_mem_write) seen_mem_mode[op_mem_func[1:0]]++;
        mems_taken++;
        pending_claim_mem     = op_mem_write || op_mem_func[4];
        pending_claim_mem_buf = op_buf;
      end

      // Pushes to mesh transmit, in order within a class
      if (tx_push_valid) begin
        k = tx_push_hdr[107];
        if (!tx_room[k]) fail($sformatf("class %0d pushed without room", k));
        if (msg_expect[k].size() == 0) begin
          fail("push of a message that was never sent");
        end else begin
          want = msg_expect[k].pop_front();
          if (tx_push_hdr !== want.hdr) fail($sformatf("header %h, expected %h", tx_push_hdr, want.hdr));
          if (tx_push_data !== want.data) fail("data flag");
          if (tx_push_buf !== want.buf_id) fail("buffer");
        end
        msgs_out++;
      end

      // Pushes to the memory controller interface, in issue order
      if (mc_push_valid) begin
        if (!mc_room) fail("memory push without room");
        if (mem_expect.size() == 0) begin
          fail("memory push that was never issued");
        end else begin
          want_mem = mem_expect.pop_front();
          if (mc_push_write !== want_mem.write) fail("write flag");
          if (mc_push_line !== want_mem.line) fail($sformatf("memory line %h, expected %h", mc_push_line, want_mem.line));
          if (mc_push_buf !== want_mem.buf_id) fail("memory buffer");
          if (mc_push_reply !== want_mem.reply) fail("parked reply flag");
          if (want_mem.reply && mc_push_hdr !== want_mem.hdr) fail($sformatf("parked header %h, expected %h", mc_push_hdr, want_mem.hdr));
        end
        mems_out++;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  task automatic run(input int cycles, input int tx_pct, input int mc_pct, input int issue);
    tx_room_pct = tx_pct;
    mc_room_pct = mc_pct;
    issue_pct   = issue;
    repeat (cycles) @(posedge clk);
  endtask

  initial begin
    for (int d = 0; d < 4; d++) begin
      seen_mem_mode[d] = 0;
      for (int r = 0; r < 4; r++) begin
        seen_mode[d][r] = 0;
      end
    end
    pending_claim_msg = 1'b0;
    pending_claim_mem = 1'b0;
    node_id = 10'($urandom());
    repeat (3) @(posedge clk);
    if (op_msg_room !== 2'b00 || op_mem_room !== 1'b0 || tx_push_valid !== 1'b0 || mc_push_valid !== 1'b0) fail("outputs in reset");
    @(negedge clk);
    rst = 1'b0;
    @(posedge clk);
    #1;
    if (op_msg_room !== 2'b11 || op_mem_room !== 1'b1) fail("no room after reset");

    // Full rate, then back-pressure, then a blocked class
    run(400, 100, 100, 100);
    run(1500, 40, 30, 100);
    run(800, 70, 70, 50);

    // NODE_ID changes only while send is empty
    run(20, 100, 100, 0);
    node_id = 10'($urandom());
    run(300, 10, 10, 100);

    // Class 0 without room must not hold class 1
    begin
      int passed;
      tx_room_pct = 0;
      mc_room_pct = 100;
      issue_pct   = 100;
      force tx_room = 2'b10;
      repeat (20) @(posedge clk);
      passed = msgs_out;
      repeat (200) @(posedge clk);
      if (op_msg_room[0] !== 1'b0) fail("class 0 room stayed high with its queue full");
      if (msgs_out - passed < 50) fail($sformatf("only %0d class 1 messages passed a blocked class 0", msgs_out - passed));
      if (msg_expect[0].size() != 2) fail($sformatf("%0d class 0 messages held, expected 2", msg_expect[0].size()));
      release tx_room;
      tx_room_pct = 100;
    end

    // Drain
    issue_pct = 0;
    repeat (20) @(posedge clk);
    if (msg_expect[0].size() != 0 || msg_expect[1].size() != 0 || mem_expect.size() != 0) fail("operations left inside send");
    for (int d = 0; d < 4; d++) begin
      if (seen_mem_mode[d] == 0) fail($sformatf("parked reply destination %0d never ran", d));
      for (int r = 0; r < 4; r++) begin
        if (seen_mode[d][r] == 0) fail($sformatf("destination %0d with requester mode %0d never ran", d, r));
      end
    end
    if (room_low == 0) fail("room never went low");
    $display("%0d messages and %0d memory operations taken, %0d and %0d pushed", msgs_taken, mems_taken, msgs_out, mems_out);
    if (errors == 0 && msgs_taken == msgs_out && mems_taken == mems_out && msgs_taken > 1000) begin
      $display("PASS disp_send_tb");
    end else begin
      $error("FAIL disp_send_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
