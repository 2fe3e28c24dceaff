// ---------------------------------------------------------------------------
// gaida_dnc_tb.sv  Self-checking top-level testbench of the node
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module gaida_dnc_tb;
  import gaida_dnc_tb_pkg::*;

  // =========================================================================
  // Run options
  // =========================================================================

  string       test_name;
  int          seed;
  int          mem_latency;
  real         period_ns;
  longint      watchdog_ns;
  logic [25:0] trace_line;
  logic        tracing;

  localparam real        HCLK_NS     = 2.5;
  localparam int         MESH_DELAY  = 2;

  // Receive credits that the node gives (interface document, section 2.2)
  localparam int         RX_HDR_CREDITS = 8;
  localparam int         RX_DAT_CREDITS = 4;
  localparam int         TX_HDR_CREDITS = 4;
  localparam int         TX_DAT_CREDITS = 8;
  localparam int         MAX_ERRORS  = 12;
  localparam int         WALK_CYCLES = 256;
  localparam int         CORES       = 128;
  localparam int         TXNS        = CORES * 256;
  localparam logic [9:0] NODE_HOME   = 10'h043;

  // Called first at time 0, before any clock edge
  function automatic void read_options();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("mem_latency=%d", mem_latency))
      mem_latency = 60;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8333;
    if (!$value$plusargs("watchdog_ns=%d", watchdog_ns))
      watchdog_ns = 400_000;
    tracing = $value$plusargs("trace_line=%h", trace_line);
  endfunction

  // =========================================================================
  // Clocks
  // =========================================================================

  logic clk;
  logic hclk;

  // Edges are placed on absolute times, so the mean period is exact
  initial begin
    int edges;
    clk = 1'b0;
    edges = 0;
    #0.01;
    forever begin
      edges++;
      #((edges * period_ns / 2.0) - $realtime) clk = ~clk;
    end
  end

  // hclk starts off phase, because the two clocks are asynchronous
  initial begin
    int edges;
    hclk = 1'b0;
    edges = 0;
    #0.37;
    forever begin
      edges++;
      #((0.37 + edges * HCLK_NS / 2.0) - $realtime) hclk = ~hclk;
    end
  end

  // =========================================================================
  // Device under test
  // =========================================================================

  logic           rst_n;
  logic           hresetn;

  logic           mesh_rx_hdr_valid;
  logic [127:0]   mesh_rx_hdr;
  logic [1:0]     mesh_rx_hdr_credit;
  logic           mesh_rx_dat_valid;
  logic [255:0]   mesh_rx_dat;
  logic           mesh_rx_dat_credit;
  logic           mesh_tx_hdr_valid;
  logic [127:0]   mesh_tx_hdr;
  logic [1:0]     mesh_tx_hdr_credit;
  logic           mesh_tx_dat_valid;
  logic [255:0]   mesh_tx_dat;
  logic           mesh_tx_dat_credit;

  logic           mc_cmd_valid;
  logic           mc_cmd_ready;
  logic [63:0]    mc_cmd;
  logic           mc_rd_valid;
  logic           mc_rd_ready;
  logic [255:0]   mc_rd_data;
  logic           mc_wr_valid;
  logic           mc_wr_ready;
  logic [255:0]   mc_wr_data;

  logic           ahb_hsel;
  logic [31:0]    ahb_haddr;
  logic [1:0]     ahb_htrans;
  logic           ahb_hwrite;
  logic [2:0]     ahb_hsize;
  logic [2:0]     ahb_hburst;
  logic [3:0]     ahb_hprot;
  logic           ahb_hmastlock;
  logic [31:0]    ahb_hwdata;
  logic [31:0]    ahb_hrdata;
  logic           ahb_hreadyout;
  logic           ahb_hresp;

  logic           scan_en;
  logic [15:0]    scan_in;
  logic [15:0]    scan_out;

  gaida_dnc dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .mesh_rx_hdr_valid  (mesh_rx_hdr_valid),
    .mesh_rx_hdr        (mesh_rx_hdr),
    .mesh_rx_hdr_credit (mesh_rx_hdr_credit),
    .mesh_rx_dat_valid  (mesh_rx_dat_valid),
    .mesh_rx_dat        (mesh_rx_dat),
    .mesh_rx_dat_credit (mesh_rx_dat_credit),
    .mesh_tx_hdr_valid  (mesh_tx_hdr_valid),
    .mesh_tx_hdr        (mesh_tx_hdr),
    .mesh_tx_hdr_credit (mesh_tx_hdr_credit),
    .mesh_tx_dat_valid  (mesh_tx_dat_valid),
    .mesh_tx_dat        (mesh_tx_dat),
    .mesh_tx_dat_credit (mesh_tx_dat_credit),
    .mc_cmd_valid       (mc_cmd_valid),
    .mc_cmd_ready       (mc_cmd_ready),
    .mc_cmd             (mc_cmd),
    .mc_rd_valid        (mc_rd_valid),
    .mc_rd_ready        (mc_rd_ready),
    .mc_rd_data         (mc_rd_data),
    .mc_wr_valid        (mc_wr_valid),
    .mc_wr_ready        (mc_wr_ready),
    .mc_wr_data         (mc_wr_data),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hmastlock      (ahb_hmastlock),
    .ahb_hready         (ahb_hreadyout),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  assign scan_en = 1'b0;
  assign scan_in = 16'h0000;

  // =========================================================================
  // Reporting
  // =========================================================================

  int     errors;
  longint cycle;
  longint hcycle;
  int     checks;
  string  phase;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d (%s): %s", cycle, phase, text);
    if (errors == MAX_ERRORS) begin
      $display("%0d errors, run stopped", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  // Port events of one line, for a short failure trace
  function automatic void trace(logic [25:0] line, string text);
    if (tracing && line == trace_line)
      $display("trace %0d: %s", cycle, text);
  endfunction

  // =========================================================================
  // Random numbers
  // =========================================================================

  // A private generator keeps runs repeatable in every simulator
  logic [31:0] rng;

  function automatic logic [31:0] rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int rand_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(rand32() % 32'(limit));
  endfunction

  // =========================================================================
  // Shared types
  // =========================================================================

  typedef struct packed {
    header_t     hdr;
    line_data_t  data;
    logic [31:0] release_at;
    logic [15:0] data_delay;
    logic        scripted;
  } send_t;

  typedef struct packed {
    logic [255:0] flit;
    logic [31:0]  ready_at;
  } flit_t;

  typedef struct packed {
    header_t     hdr;
    line_data_t  data;
    logic [1:0]  flits;
    logic [31:0] arrived;
    logic [31:0] seq;
  } arrival_t;

  typedef struct packed {
    header_t     hdr;
    logic [31:0] due;
  } hop_t;

  typedef struct packed {
    logic [1:0]  op;
    logic [25:0] line;
    logic [31:0] accepted;
  } command_t;

  typedef struct packed {
    logic [63:0] cmd;
    line_data_t  data;
  } mem_log_t;

  typedef struct packed {
    header_t    hdr;
    header_t    mask;
    line_data_t data;
  } expect_t;

  // =========================================================================
  // Channel domain: reset, mesh stop, memory controller and cores
  // =========================================================================

  // Reset control
  int     rst_request;
  int     rst_left;
  logic   chan_reset;
  longint rst_fall_cycle;
  longint rst_rise_cycle;
  logic   walk_done;
  longint walk_done_cycle;
  int     initial_pulses [3];

  // Mesh receive side, bench to node
  int      rx_credit [2];
  int      rx_dat_credit;
  send_t   req_q [$];
  send_t   rsp_q [$];
  flit_t   flit_q [$];
  longint  last_script_send;
  int      script_pushed;
  int      script_sent;
  longint  rx_pulses [2];
  longint  rx_pulse_cycle [$];
  longint  rsp_waits;
  logic    first_sent;
  header_t recent_line_q [$];

  // Mesh transmit side, node to bench
  int       tx_granted [2];
  int       tx_dat_granted;
  int       tx_owed [2];
  int       tx_dat_owed;
  logic [5:0] hold;
  arrival_t arrive_q0 [$];
  arrival_t arrive_q1 [$];
  int       flit_owner_q [$];
  int       flit_half;
  int       arrival_seq;
  longint   last_activity;
  longint   tx_headers [2];
  longint   tx_flits;

  // Scripted collection
  logic     scripted;
  arrival_t collect_q [$];
  longint   flits_mark;
  mem_log_t mem_log_q [$];
  expect_t  expect_q [$];
  mem_log_t expect_mc_q [$];
  longint   rsp_waits_mark;

  // Memory controller
  line_data_t mem [logic [25:0]];
  command_t   cmd_q [$];
  logic [255:0] wbeat_q [$];
  logic       rd_active;
  logic       rd_beat;
  line_data_t rd_value;
  int         cmd_ready_pct;
  int         wr_ready_pct;
  longint     mem_reads;
  longint     mem_writes;
  longint     read_commands;
  int         read_grants;
  longint     read_done_cycle;

  // Drive values, applied at the end of each cycle
  logic         d_rx_hdr_valid;
  header_t      d_rx_hdr;
  logic         d_rx_dat_valid;
  logic [255:0] d_rx_dat;
  logic [1:0]   d_tx_credit;
  logic         d_tx_dat_credit;
  logic         d_cmd_ready;
  logic         d_rd_valid;
  logic [255:0] d_rd_data;
  logic         d_wr_ready;

  // Bench view of NODE_ID and of the design's bank count
  logic [9:0]   node_id;
  logic         node_id_known;
  int           dir_banks;

  // -------------------------------------------------------------------------
  // Core models
  // -------------------------------------------------------------------------

  localparam logic [1:0] CS_I  = 2'd0;
  localparam logic [1:0] CS_S  = 2'd1;
  localparam logic [1:0] CS_M  = 2'd2;
  localparam logic [1:0] CS_WB = 2'd3;

  localparam logic [1:0] TK_GETS = 2'd0;
  localparam logic [1:0] TK_GETM = 2'd1;
  localparam logic [1:0] TK_PUTM = 2'd2;

  // Transactions, indexed {core, txn}
  logic        txn_active   [TXNS];
  logic [1:0]  txn_kind     [TXNS];
  logic [25:0] txn_line     [TXNS];
  logic        txn_got_data [TXNS];
  logic        txn_stale    [TXNS];
  int          txn_acks     [TXNS];
  int          txn_expected [TXNS];
  longint      txn_start    [TXNS];

  int          core_outstanding [CORES];
  longint      core_next_issue  [CORES];
  logic [7:0]  core_next_txn    [CORES];
  int          core_step        [CORES];
  logic [25:0] core_owned_q     [CORES][$];
  logic [15:0] core_slot_busy   [CORES];
  logic [13:0] core_slot_round  [CORES][16];

  logic [1:0]   cache_state  [logic [32:0]];
  logic [7:0]   core_txn_of  [logic [32:0]];
  logic [127:0] line_sharers [logic [25:0]];
  logic [7:0]   line_owner   [logic [25:0]];
  line_data_t   golden       [logic [25:0]];

  // Recent values of each line, for answers to invalidated GETS
  typedef struct packed {
    longint     at;
    line_data_t value;
  } version_t;
  version_t     history      [logic [25:0]][$];

  hop_t         hop_q [$];
  send_t        retry_q [$];

  // Traffic settings
  logic        traffic_on;
  logic        workload_mode;
  logic [25:0] pool [$];
  logic [25:0] shared_pool [$];
  int          k_max;
  int          think_max;
  int          pct_getm;
  int          pct_drop;
  int          pct_evict;
  int          answer_delay_max;
  logic        expect_errors;
  logic [31:0] write_serial;

  // Traffic results
  longint done_count;
  longint done_kind [3];
  longint retry_count;
  longint error_count;
  longint data_checks;
  longint writer_checks;
  longint ack_checks;
  longint forwards_answered;
  longint inv_answered;

  // Workload window
  longint window_first;
  longint window_last;
  longint window_start_cycle;
  longint window_end_cycle;
  longint window_retries;
  longint window_kind [3];
  longint window_starved_rx;
  longint window_starved_data;
  longint window_starved_hdr;
  longint window_flits;
  logic   window_open;
  logic   window_closed;

  // -------------------------------------------------------------------------
  // Helpers
  // -------------------------------------------------------------------------

  // Slice s lives in bank s mod DIR_BANKS
  function automatic logic [3:0] bank_of(logic [25:0] line);
    return 4'(int'(line_slice(line)) % dir_banks);
  endfunction

  function automatic line_data_t memory_of(logic [25:0] line);
    if (mem.exists(line))
      return mem[line];
    return memory_pattern(line);
  endfunction

  function automatic line_data_t golden_of(logic [25:0] line);
    if (golden.exists(line))
      return golden[line];
    return memory_of(line);
  endfunction

  function automatic logic [1:0] state_of(logic [6:0] core,
                                          logic [25:0] line);
    if (cache_state.exists({core, line}))
      return cache_state[{core, line}];
    return CS_I;
  endfunction

  function automatic void set_state(logic [6:0] core, logic [25:0] line,
                                    logic [1:0] state);
    if (state == CS_I)
      cache_state.delete({core, line});
    else
      cache_state[{core, line}] = state;
  endfunction

  function automatic logic [127:0] sharers_of(logic [25:0] line);
    if (line_sharers.exists(line))
      return line_sharers[line];
    return '0;
  endfunction

  function automatic logic [7:0] owner_of(logic [25:0] line);
    if (line_owner.exists(line))
      return line_owner[line];
    return 8'hFF;
  endfunction

  // A value the line held at some time since the given cycle
  function automatic logic held_since(logic [25:0] line, line_data_t value,
                                      longint since);
    if (value == golden_of(line))
      return 1'b1;
    if (!history.exists(line))
      return 1'b0;
    for (int i = history[line].size() - 1; i >= 0; i--) begin
      if (history[line][i].value == value)
        return 1'b1;
      if (history[line][i].at <= since)
        break;
    end
    return 1'b0;
  endfunction

  function automatic int txn_index(logic [6:0] core, logic [7:0] txn);
    return {core, txn};
  endfunction

  function automatic logic pending_txn(logic [6:0] core, logic [25:0] line,
                                       output int index);
    if (!core_txn_of.exists({core, line}))
      return 1'b0;
    index = txn_index(core, core_txn_of[{core, line}]);
    return 1'b1;
  endfunction

  function automatic void push_request(header_t hdr, line_data_t data,
                                       longint at);
    send_t item;
    item = '0;
    item.hdr = hdr;
    item.data = data;
    item.release_at = 32'(at);
    req_q.push_back(item);
  endfunction

  function automatic void push_response(header_t hdr, line_data_t data,
                                        longint at);
    send_t item;
    item = '0;
    item.hdr = hdr;
    item.data = data;
    item.release_at = 32'(at);
    rsp_q.push_back(item);
  endfunction

  // -------------------------------------------------------------------------
  // Reset of the channel-domain models
  // -------------------------------------------------------------------------

  function automatic void reset_channel_models();
    rx_credit[0] = 0;
    rx_credit[1] = 0;
    rx_dat_credit = 0;
    req_q.delete();
    rsp_q.delete();
    flit_q.delete();
    tx_granted[0] = 0;
    tx_granted[1] = 0;
    tx_dat_granted = 0;
    tx_owed[0] = TX_HDR_CREDITS;
    tx_owed[1] = TX_HDR_CREDITS;
    tx_dat_owed = TX_DAT_CREDITS;
    arrive_q0.delete();
    arrive_q1.delete();
    flit_owner_q.delete();
    flit_half = 0;
    cmd_q.delete();
    wbeat_q.delete();
    rd_active = 1'b0;
    rd_beat = 1'b0;
    read_grants = 0;
    hop_q.delete();
    retry_q.delete();
    for (int i = 0; i < 3; i++)
      initial_pulses[i] = 0;
    rx_pulses[0] = 0;
    rx_pulses[1] = 0;
    walk_done = 1'b0;
    first_sent = 1'b0;

    // Every copy in the channel is lost; memory keeps what was written
    for (int i = 0; i < TXNS; i++)
      txn_active[i] = 1'b0;
    for (int c = 0; c < CORES; c++) begin
      core_outstanding[c] = 0;
      core_owned_q[c].delete();
      core_slot_busy[c] = '0;
      core_step[c] = 0;
    end
    cache_state.delete();
    core_txn_of.delete();
    line_sharers.delete();
    line_owner.delete();
    golden.delete();
    history.delete();
  endfunction

  // -------------------------------------------------------------------------
  // Memory controller
  // -------------------------------------------------------------------------

  task automatic mem_step();
    // Command and write beat acceptance
    if (mc_cmd_valid && mc_cmd_ready) begin
      command_t command;
      last_activity = cycle;
      if (mc_cmd[61:26] != '0 || !(mc_cmd[63:62] inside {2'b01, 2'b10}))
        fail($sformatf("malformed memory command 0x%016h", mc_cmd));
      command.op = mc_cmd[63:62];
      command.line = mc_cmd[25:0];
      trace(mc_cmd[25:0], mc_cmd[63:62] == 2'b01 ? "mc  read command"
                                                 : "mc  write command");
      if (mc_cmd[63:62] == 2'b01)
        read_commands++;
      command.accepted = 32'(cycle);
      cmd_q.push_back(command);
    end
    if (mc_wr_valid && mc_wr_ready) begin
      last_activity = cycle;
      wbeat_q.push_back(mc_wr_data);
    end
    if (mc_rd_valid && mc_rd_ready) begin
      last_activity = cycle;
      if (rd_beat) begin
        rd_active = 1'b0;
        rd_beat = 1'b0;
        read_done_cycle = cycle;
        void'(cmd_q.pop_front());
      end else begin
        rd_beat = 1'b1;
      end
    end

    // Commands complete in order; a write waits for both of its beats
    while (cmd_q.size() > 0 && cmd_q[0].op == 2'b10 && wbeat_q.size() >= 2)
    begin
      line_data_t value;
      logic [25:0] line;
      line = cmd_q[0].line;
      value = {wbeat_q[1], wbeat_q[0]};
      void'(wbeat_q.pop_front());
      void'(wbeat_q.pop_front());
      void'(cmd_q.pop_front());
      mem_writes++;
      trace(line, $sformatf("mc  write applied, data 0x%08h..", value[31:0]));
      if (scripted) begin
        mem_log_t entry;
        entry.cmd = {2'b10, 36'b0, line};
        entry.data = value;
        mem_log_q.push_back(entry);
      end else if (value != golden_of(line)) begin
        fail($sformatf("memory write of line 0x%07h is not its latest value",
                       line));
      end
      mem[line] = value;
    end
    if (!rd_active && (!hold[H_RD] || read_grants > 0) && cmd_q.size() > 0
        && cmd_q[0].op == 2'b01
        && cycle >= longint'(cmd_q[0].accepted) + mem_latency) begin
      if (hold[H_RD])
        read_grants--;
      rd_active = 1'b1;
      rd_beat = 1'b0;
      rd_value = memory_of(cmd_q[0].line);
      mem_reads++;
      trace(cmd_q[0].line, $sformatf("mc  read returns 0x%08h..",
                                     rd_value[31:0]));
      if (scripted) begin
        mem_log_t entry;
        entry.cmd = {2'b01, 36'b0, cmd_q[0].line};
        entry.data = '0;
        mem_log_q.push_back(entry);
      end
    end

    d_rd_valid = rd_active;
    d_rd_data = rd_beat ? rd_value[511:256] : rd_value[255:0];
    d_cmd_ready = !hold[H_CMD] && rand_below(100) < cmd_ready_pct;
    d_wr_ready = !hold[H_WR] && rand_below(100) < wr_ready_pct;
  endtask

  // -------------------------------------------------------------------------
  // Mesh stop, receive side: messages to the node
  // -------------------------------------------------------------------------

  task automatic send_step();
    send_t item;
    logic  sent;
    d_rx_hdr_valid = 1'b0;
    d_rx_hdr = '0;
    d_rx_dat_valid = 1'b0;
    d_rx_dat = '0;

    // Credits returned by the node
    for (int k = 0; k < 2; k++) begin
      if (mesh_rx_hdr_credit[k]) begin
        last_activity = cycle;
        rx_credit[k]++;
        rx_pulses[k]++;
        if (k == 0 && rx_pulses[0] > RX_HDR_CREDITS)
          rx_pulse_cycle.push_back(cycle);
        if (rx_credit[k] > RX_HDR_CREDITS)
          fail($sformatf("more than %0d class-%0d receive credits", RX_HDR_CREDITS, k));
      end
    end
    if (mesh_rx_dat_credit) begin
      rx_dat_credit++;
      if (rx_dat_credit > RX_DAT_CREDITS)
        fail($sformatf("more than %0d receive data credits", RX_DAT_CREDITS));
    end

    // Retries fall due
    for (int i = 0; i < retry_q.size(); i++) begin
      if (longint'(retry_q[i].release_at) <= cycle) begin
        req_q.push_back(retry_q[i]);
        retry_q.delete(i);
        i--;
      end
    end

    // One header a cycle, responses first
    if (rsp_q.size() > 0 && rx_credit[1] == 0
        && longint'(rsp_q[0].release_at) <= cycle)
      rsp_waits++;
    sent = 1'b0;
    if (rsp_q.size() > 0 && rx_credit[1] > 0
        && longint'(rsp_q[0].release_at) <= cycle) begin
      item = rsp_q.pop_front();
      rx_credit[1]--;
      sent = 1'b1;
    end else if (req_q.size() > 0 && rx_credit[0] > 0
                 && longint'(req_q[0].release_at) <= cycle) begin
      item = req_q.pop_front();
      rx_credit[0]--;
      sent = 1'b1;
    end
    if (sent) begin
      flit_t flit;
      trace(msg_line(item.hdr), {"rx  ", header_text(item.hdr)});
      if (!first_sent && cycle == walk_done_cycle)
        note($sformatf("first message after the walk driven on the edge that saw the first credit: %s",
                       header_text(item.hdr)));
      first_sent = 1'b1;
      last_activity = cycle;
      d_rx_hdr_valid = 1'b1;
      d_rx_hdr = item.hdr;
      if (item.scripted) begin
        script_sent++;
        last_script_send = cycle;
      end
      if (!msg_class(item.hdr)) begin
        logic [7:0] kind = msg_type(item.hdr);
        if (window_open && !window_closed) begin
          if (kind == T_GETS)
            window_kind[TK_GETS]++;
          else if (kind == T_GETM)
            window_kind[TK_GETM]++;
          else if (kind == T_PUTM)
            window_kind[TK_PUTM]++;
        end
      end
      if (has_line(item.hdr)) begin
        recent_line_q.push_back(item.hdr);
        if (recent_line_q.size() > 12)
          void'(recent_line_q.pop_front());
        flit.ready_at = 32'(cycle + item.data_delay);
        flit.flit = item.data[255:0];
        flit_q.push_back(flit);
        flit.flit = item.data[511:256];
        flit_q.push_back(flit);
      end
    end

    // Data flits follow in header order
    if (flit_q.size() > 0 && rx_dat_credit > 0
        && longint'(flit_q[0].ready_at) <= cycle) begin
      flit_t flit = flit_q.pop_front();
      last_activity = cycle;
      rx_dat_credit--;
      d_rx_dat_valid = 1'b1;
      d_rx_dat = flit.flit;
    end
  endtask

  // -------------------------------------------------------------------------
  // Mesh stop, transmit side: messages from the node
  // -------------------------------------------------------------------------

  function automatic void check_outgoing(header_t hdr);
    logic [7:0] kind = msg_type(hdr);
    if (hdr[39:0] != '0)
      fail($sformatf("reserved bits set: %s", header_text(hdr)));
    if (node_id_known && src_place(hdr) != node_id)
      fail($sformatf("source is not NODE_ID 0x%03h: %s", node_id,
                     header_text(hdr)));
    if (!(kind inside {T_DATA_S, T_DATA_M, T_RETRY, T_WB_ACK, T_ERROR,
                       T_FWD_GETS, T_FWD_GETM, T_INV, T_RECALL}))
      fail($sformatf("node sent an opcode it never sends: %s",
                     header_text(hdr)));
    if (!coords_in_mesh(hdr[117:114], hdr[113:110]))
      fail($sformatf("destination outside the mesh: %s", header_text(hdr)));
    if ((kind == T_INV) != (hdr[109:108] == 2'd3))
      fail($sformatf("wrong destination port: %s", header_text(hdr)));
  endfunction

  task automatic receive_step();
    // Header
    if (mesh_tx_hdr_valid) begin
      arrival_t item;
      int k = msg_class(mesh_tx_hdr);
      last_activity = cycle;
      tx_headers[k]++;
      if (tx_granted[k] == 0)
        fail($sformatf("class-%0d header sent without a credit: %s", k,
                       header_text(mesh_tx_hdr)));
      else
        tx_granted[k]--;
      check_outgoing(mesh_tx_hdr);
      trace(msg_line(mesh_tx_hdr), {"tx  ", header_text(mesh_tx_hdr)});
      item = '0;
      item.hdr = mesh_tx_hdr;
      item.arrived = 32'(cycle);
      item.seq = 32'(arrival_seq);
      item.flits = has_line(mesh_tx_hdr) ? 2'd0 : 2'd2;
      if (has_line(mesh_tx_hdr))
        flit_owner_q.push_back(arrival_seq);

      // Class 1 moves on at once, because the cores always sink it
      if (k == 1)
        tx_owed[1]++;
      arrival_seq++;
      if (k == 0)
        arrive_q0.push_back(item);
      else
        arrive_q1.push_back(item);
    end

    // Data flit joins the oldest header that still needs one
    if (mesh_tx_dat_valid) begin
      logic found;
      last_activity = cycle;
      tx_flits++;
      tx_dat_owed++;
      if (tx_dat_granted == 0)
        fail("data flit sent without a credit");
      else
        tx_dat_granted--;
      if (flit_owner_q.size() == 0) begin
        fail("data flit without a header that carries a line");
      end else begin
        int seq = flit_owner_q[0];
        found = 1'b0;
        for (int i = 0; i < arrive_q1.size(); i++) begin
          if (arrive_q1[i].seq == 32'(seq)) begin
            arrive_q1[i].data[256 * arrive_q1[i].flits +: 256] = mesh_tx_dat;
            arrive_q1[i].flits++;
            found = 1'b1;
          end
        end
        for (int i = 0; i < arrive_q0.size(); i++) begin
          if (arrive_q0[i].seq == 32'(seq)) begin
            arrive_q0[i].data[256 * arrive_q0[i].flits +: 256] = mesh_tx_dat;
            arrive_q0[i].flits++;
            found = 1'b1;
          end
        end
        if (!found)
          fail("data flit for a header that is gone");
        flit_half++;
        if (flit_half == 2) begin
          flit_half = 0;
          void'(flit_owner_q.pop_front());
        end
      end
    end
  endtask

  // Class order is kept; a class-0 head holds its entry until its core
  // can answer
  task automatic deliver_step();
    if (arrive_q1.size() > 0 && arrive_q1[0].flits == 2
        && cycle >= longint'(arrive_q1[0].arrived) + MESH_DELAY) begin
      arrival_t item = arrive_q1.pop_front();
      if (scripted)
        collect_q.push_back(item);
      else
        core_response(item);
    end
    if (arrive_q0.size() > 0 && arrive_q0[0].flits == 2
        && cycle >= longint'(arrive_q0[0].arrived) + MESH_DELAY) begin
      if (scripted || core_can_take(arrive_q0[0].hdr)) begin
        arrival_t item = arrive_q0.pop_front();
        tx_owed[0]++;
        if (scripted)
          collect_q.push_back(item);
        else
          core_forward(item);
      end
    end

    // Credit pulses, one a cycle per wire
    for (int k = 0; k < 2; k++) begin
      d_tx_credit[k] = 1'b0;
      if (tx_owed[k] > 0 && !hold[k]) begin
        d_tx_credit[k] = 1'b1;
        tx_owed[k]--;
        tx_granted[k]++;
      end
    end
    d_tx_dat_credit = 1'b0;
    if (tx_dat_owed > 0 && !hold[H_TXDAT]) begin
      d_tx_dat_credit = 1'b1;
      tx_dat_owed--;
      tx_dat_granted++;
    end
  endtask

  // -------------------------------------------------------------------------
  // Cores: answers to the node
  // -------------------------------------------------------------------------

  function automatic void finish_txn(int index);
    logic [6:0] core = index[14:8];
    txn_active[index] = 1'b0;
    core_outstanding[core]--;
    core_txn_of.delete({core, txn_line[index]});
    done_count++;
    done_kind[txn_kind[index]]++;
  endfunction

  function automatic void getm_complete(int index);
    logic [6:0]   core = index[14:8];
    logic [25:0]  line = txn_line[index];
    logic [127:0] others;
    logic [7:0]   owner;
    others = sharers_of(line) & ~(128'(1) << core);
    owner = owner_of(line);
    writer_checks++;
    if (others != '0)
      fail($sformatf("core %0d writes line 0x%07h while cores 0x%032h hold copies",
                     core, line, others));
    if (owner != 8'hFF && owner[6:0] != core)
      fail($sformatf("core %0d writes line 0x%07h owned by core %0d", core,
                     line, owner));
    line_sharers.delete(line);
    line_owner[line] = {1'b0, core};
    set_state(core, line, CS_M);
    write_serial++;
    if (!history.exists(line) || history[line].size() == 0) begin
      version_t first;
      first.at = 0;
      first.value = golden_of(line);
      history[line].push_back(first);
    end
    golden[line] = written_value(core, write_serial);
    begin
      version_t next;
      next.at = cycle;
      next.value = golden[line];
      history[line].push_back(next);
      if (history[line].size() > 16)
        void'(history[line].pop_front());
    end
    trace(line, $sformatf("core %0d writes 0x%08h..", core,
                          golden[line][31:0]));
    if (workload_mode)
      core_owned_q[core].push_back(line);
    finish_txn(index);
  endfunction

  function automatic void core_response(arrival_t item);
    header_t     hdr = item.hdr;
    logic [6:0]  core = dst_core(hdr);
    logic [25:0] line = msg_line(hdr);
    logic [7:0]  kind = msg_type(hdr);
    int          index = txn_index(core, msg_txn(hdr));

    trace(line, $sformatf("core %0d takes %s, data 0x%08h.., golden 0x%08h..",
                          core, type_name(kind), item.data[31:0],
                          golden_of(line) & 32'hFFFF_FFFF));
    if (!txn_active[index] || txn_line[index] != line) begin
      fail($sformatf("answer to no outstanding request: %s",
                     header_text(hdr)));
      return;
    end
    case (kind)
      T_DATA_S: begin
        data_checks++;
        if (txn_kind[index] != TK_GETS)
          fail($sformatf("DATA_S answers a %0d request: %s", txn_kind[index],
                         header_text(hdr)));
        // An answer to a GETS whose stop was invalidated meanwhile may
        // carry the value from when the directory ordered it
        if (txn_stale[index]) begin
          if (!held_since(line, item.data, txn_start[index]))
            fail($sformatf("core %0d read a value line 0x%07h never held since its GETS: %s",
                           core, line, header_text(hdr)));
        end else begin
          if (item.data != golden_of(line))
            fail($sformatf("core %0d read stale data for line 0x%07h: %s",
                           core, line, header_text(hdr)));
          if (owner_of(line) != 8'hFF)
            fail($sformatf("DATA_S for line 0x%07h while core %0d owns it",
                           line, owner_of(line)));
        end
        if (msg_ack(hdr) != 0)
          fail($sformatf("DATA_S with an ack count: %s", header_text(hdr)));
        if (!txn_stale[index]) begin
          set_state(core, line, CS_S);
          line_sharers[line] = sharers_of(line) | (128'(1) << core);
        end
        finish_txn(index);
        if (workload_mode) begin
          set_state(core, line, CS_I);
          line_sharers[line] = sharers_of(line) & ~(128'(1) << core);
        end
      end
      T_DATA_M: begin
        data_checks++;
        if (txn_kind[index] != TK_GETM || txn_got_data[index])
          fail($sformatf("unexpected DATA_M: %s", header_text(hdr)));
        if (item.data != golden_of(line))
          fail($sformatf("core %0d got stale data for line 0x%07h: %s",
                         core, line, header_text(hdr)));
        txn_got_data[index] = 1'b1;
        txn_expected[index] = int'(msg_ack(hdr));
        ack_checks++;
        if (txn_acks[index] > txn_expected[index])
          fail($sformatf("core %0d has %0d INV_ACK for ack count %0d",
                         core, txn_acks[index], txn_expected[index]));
        else if (txn_acks[index] == txn_expected[index])
          getm_complete(index);
      end
      T_RETRY: begin
        send_t again;
        retry_count++;
        if (window_open && !window_closed)
          window_retries++;
        again = '0;
        again.hdr = make_header(place_of(core), node_id,
                                txn_kind[index] == TK_GETS ? T_GETS :
                                txn_kind[index] == TK_GETM ? T_GETM : T_PUTM,
                                msg_txn(hdr), line, '0, '0, '0);
        again.data = golden_of(line);
        again.release_at = 32'(cycle + 8 + rand_below(40));
        retry_q.push_back(again);
      end
      T_WB_ACK: begin
        if (txn_kind[index] != TK_PUTM)
          fail($sformatf("WB_ACK answers no PUTM: %s", header_text(hdr)));
        if (state_of(core, line) == CS_WB)
          set_state(core, line, CS_I);
        if (workload_mode)
          core_slot_busy[core][line[3:0]] = 1'b0;
        finish_txn(index);
      end
      T_ERROR: begin
        error_count++;
        if (!expect_errors)
          fail($sformatf("ERROR answer: %s", header_text(hdr)));
        if (txn_kind[index] == TK_PUTM)
          set_state(core, line, CS_I);
        finish_txn(index);
      end
      default:
        fail($sformatf("core got %s", header_text(hdr)));
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Cores: forwarded requests and invalidations
  // -------------------------------------------------------------------------

  function automatic logic core_can_take(header_t hdr);
    logic [7:0]  kind = msg_type(hdr);
    logic [6:0]  core = dst_core(hdr);
    logic [25:0] line = msg_line(hdr);
    logic [1:0]  state;
    int          index;
    if (kind == T_INV)
      return 1'b1;
    state = state_of(core, line);
    if (state == CS_M || state == CS_WB)
      return 1'b1;
    if (pending_txn(core, line, index) && txn_kind[index] == TK_GETM)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic void core_forward(arrival_t item);
    header_t     hdr = item.hdr;
    logic [7:0]  kind = msg_type(hdr);
    logic [6:0]  core = dst_core(hdr);
    logic [25:0] line = msg_line(hdr);
    logic [1:0]  state;
    header_t     answer;
    longint      at;
    int          index;

    at = cycle + 1 + rand_below(answer_delay_max + 1);
    trace(line, $sformatf("core %0d takes %s, state %0d, answers at %0d",
                          core, type_name(kind), state_of(core, line), at));
    if (kind == T_INV) begin
      logic [4:0] stop = {hdr[111:110], hdr[116:114]};
      inv_answered++;
      for (int port = 0; port < 3; port++) begin
        logic [6:0] member = {stop, 2'(port)};
        state = state_of(member, line);
        if (state == CS_M)
          fail($sformatf("INV for line 0x%07h reaches owner %0d", line,
                         member));
        if (state == CS_S) begin
          set_state(member, line, CS_I);
          line_sharers[line] = sharers_of(line) & ~(128'(1) << member);
        end
        if (pending_txn(member, line, index) && txn_kind[index] == TK_GETS)
          txn_stale[index] = 1'b1;
      end
      answer = make_header(dst_place(hdr), req_place(hdr), T_INV_ACK,
                           msg_req_txn(hdr), line, '0, '0, '0);
      if (req_place(hdr) == node_id) begin
        push_response(answer, '0, at);
      end else begin
        hop_t hop;
        hop.hdr = answer;
        hop.due = 32'(at + MESH_DELAY);
        hop_q.push_back(hop);
      end
      return;
    end

    state = state_of(core, line);
    if (state != CS_M && state != CS_WB) begin
      fail($sformatf("forward to a core that holds nothing: %s",
                     header_text(hdr)));
      return;
    end
    forwards_answered++;
    if (kind == T_FWD_GETS || kind == T_FWD_GETM) begin
      int requester = txn_index(req_core(hdr), msg_req_txn(hdr));
      if (!txn_active[requester] || txn_line[requester] != line
          || txn_kind[requester] != (kind == T_FWD_GETS ? TK_GETS : TK_GETM))
        fail($sformatf("forward names no waiting requester: %s",
                       header_text(hdr)));
      if (msg_txn(hdr) != msg_req_txn(hdr))
        fail($sformatf("forward txn is not the requester's: %s",
                       header_text(hdr)));
    end
    answer = make_header(place_of(core), node_id,
                         kind == T_FWD_GETS ? T_OWN_DATA_S :
                         kind == T_FWD_GETM ? T_OWN_DATA_M : T_RECALL_DATA,
                         msg_txn(hdr), line, req_place(hdr),
                         msg_req_txn(hdr), '0);
    if (kind != T_FWD_GETS && kind != T_FWD_GETM && kind != T_RECALL)
      fail($sformatf("core got %s", header_text(hdr)));
    push_response(answer, golden_of(line), at);
    if (state == CS_M) begin
      line_owner.delete(line);
      if (kind == T_FWD_GETS) begin
        set_state(core, line, CS_S);
        line_sharers[line] = sharers_of(line) | (128'(1) << core);
      end else begin
        set_state(core, line, CS_I);
      end
      if (workload_mode) begin
        for (int i = 0; i < core_owned_q[core].size(); i++)
          if (core_owned_q[core][i] == line) begin
            core_owned_q[core].delete(i);
            break;
          end
      end
    end
  endfunction

  // Acknowledgements that stop agents send straight to requesters
  function automatic void hop_step();
    while (hop_q.size() > 0 && longint'(hop_q[0].due) <= cycle) begin
      hop_t        hop = hop_q.pop_front();
      logic [6:0]  core = dst_core(hop.hdr);
      int          index = txn_index(core, msg_txn(hop.hdr));
      if (!txn_active[index] || txn_kind[index] != TK_GETM
          || txn_line[index] != msg_line(hop.hdr)) begin
        fail($sformatf("INV_ACK for no waiting GETM: %s",
                       header_text(hop.hdr)));
        continue;
      end
      txn_acks[index]++;
      if (txn_got_data[index]) begin
        if (txn_acks[index] > txn_expected[index])
          fail($sformatf("core %0d has %0d INV_ACK for ack count %0d", core,
                         txn_acks[index], txn_expected[index]));
        else if (txn_acks[index] == txn_expected[index])
          getm_complete(index);
      end
    end
  endfunction

  // -------------------------------------------------------------------------
  // Cores: new requests
  // -------------------------------------------------------------------------

  function automatic logic issue(logic [6:0] core, logic [1:0] kind,
                                 logic [25:0] line);
    logic [7:0] txn;
    int         index;
    int         tries;
    header_t    hdr;
    line_data_t data;

    tries = 0;
    txn = core_next_txn[core];
    while (txn_active[txn_index(core, txn)]) begin
      txn++;
      tries++;
      if (tries > 255)
        return 1'b0;
    end
    core_next_txn[core] = txn + 1;
    index = txn_index(core, txn);
    txn_active[index] = 1'b1;
    txn_kind[index] = kind;
    txn_line[index] = line;
    txn_got_data[index] = 1'b0;
    txn_stale[index] = 1'b0;
    txn_acks[index] = 0;
    txn_expected[index] = 0;
    txn_start[index] = cycle;
    core_outstanding[core]++;
    core_txn_of[{core, line}] = txn;
    data = '0;
    if (kind == TK_PUTM) begin
      data = golden_of(line);
      set_state(core, line, CS_WB);
      line_owner.delete(line);
    end
    trace(line, $sformatf("core %0d issues %s txn %0d", core,
                          kind == TK_GETS ? "GETS" :
                          kind == TK_GETM ? "GETM" : "PUTM", txn));
    hdr = make_header(place_of(core), node_id,
                      kind == TK_GETS ? T_GETS :
                      kind == TK_GETM ? T_GETM : T_PUTM,
                      txn, line, '0, '0, '0);
    push_request(hdr, data, cycle);
    return 1'b1;
  endfunction

  // Workload: GETS to a shared line, GETM of a private line, GETS, PUTM
  function automatic void workload_issue(logic [6:0] core);
    case (core_step[core])
      0, 2: begin
        logic [25:0] line = shared_pool[rand_below(shared_pool.size())];
        int index;
        if (pending_txn(core, line, index))
          return;
        void'(issue(core, TK_GETS, line));
      end
      1: begin
        int slot = -1;
        for (int s = 0; s < 16; s++) begin
          int k = (int'(core) + s) % 16;
          if (!core_slot_busy[core][k]) begin
            slot = k;
            break;
          end
        end
        if (slot < 0)
          return;
        core_slot_busy[core][slot] = 1'b1;
        core_slot_round[core][slot]++;
        void'(issue(core, TK_GETM, {core_slot_round[core][slot],
                                    1'b1, core, 4'(slot)}));
      end
      default: begin
        logic [25:0] line;
        if (core_owned_q[core].size() == 0)
          return;
        line = core_owned_q[core].pop_front();
        void'(issue(core, TK_PUTM, line));
      end
    endcase
    core_step[core] = (core_step[core] + 1) % 4;
  endfunction

  // Random traffic over a pool of lines
  function automatic void random_issue(logic [6:0] core);
    logic [25:0] line = pool[rand_below(pool.size())];
    logic [1:0]  state = state_of(core, line);
    int          index;
    if (pending_txn(core, line, index))
      return;
    case (state)
      CS_I:
        void'(issue(core, rand_below(100) < pct_getm ? TK_GETM : TK_GETS,
                    line));
      CS_S:
        if (rand_below(100) < pct_drop) begin
          trace(line, $sformatf("core %0d drops its copy", core));
          set_state(core, line, CS_I);
          line_sharers[line] = sharers_of(line) & ~(128'(1) << core);
        end else if (rand_below(100) < pct_getm) begin
          void'(issue(core, TK_GETM, line));
        end
      CS_M:
        if (rand_below(100) < pct_evict)
          void'(issue(core, TK_PUTM, line));
      default: ;
    endcase
  endfunction

  function automatic void cores_step();
    hop_step();
    if (!traffic_on)
      return;
    for (int c = 0; c < CORES; c++) begin
      logic [6:0] core = 7'(c);
      if (core[1:0] == 2'd3)
        continue;
      if (core_outstanding[c] >= k_max || cycle < core_next_issue[c])
        continue;
      if (workload_mode)
        workload_issue(core);
      else
        random_issue(core);
      core_next_issue[c] = cycle + 1 + rand_below(think_max + 1);
    end
  endfunction

  // -------------------------------------------------------------------------
  // Reset and port checks
  // -------------------------------------------------------------------------

  function automatic void reset_checks();
    longint since_fall = cycle - rst_fall_cycle;
    longint since_rise = cycle - rst_rise_cycle;
    logic   deep = chan_reset && since_fall >= 4;

    // Initial receive credits: four pulses a wire from the walk's end
    if (!chan_reset) begin
      logic pulse [3];
      pulse[0] = mesh_rx_hdr_credit[0];
      pulse[1] = mesh_rx_hdr_credit[1];
      pulse[2] = mesh_rx_dat_credit;
      for (int w = 0; w < 3; w++) begin
        if (!pulse[w] || initial_pulses[w] >= 4)
          continue;
        if (!walk_done) begin
          walk_done = 1'b1;
          walk_done_cycle = cycle;
          if (since_rise < WALK_CYCLES)
            fail($sformatf("receive credit %0d cycles after reset, before the walk can end",
                           since_rise));
        end
        if (cycle != walk_done_cycle + initial_pulses[w])
          fail($sformatf("initial credit %0d of wire %0d at cycle %0d, not one a cycle from %0d",
                         initial_pulses[w] + 1, w, cycle, walk_done_cycle));
        initial_pulses[w]++;
      end
    end

    // Nothing leaves the node during reset or the walk; the walk lasts at
    // least WALK_CYCLES after the pin, and its exact end is not visible
    if (deep || (!chan_reset && since_rise >= 1 && since_rise <= WALK_CYCLES))
    begin
      if (mc_rd_ready)
        fail("mc_rd_ready high during reset or the walk");
      if (mc_cmd_valid)
        fail("mc_cmd_valid high during reset or the walk");
      if (mc_wr_valid)
        fail("mc_wr_valid high during reset or the walk");
    end
    if (deep && mesh_tx_hdr_valid)
      fail("mesh_tx_hdr_valid high during reset");
    if (deep && mesh_tx_dat_valid)
      fail("mesh_tx_dat_valid high during reset");
    if (deep && (mesh_rx_hdr_credit != 2'b00 || mesh_rx_dat_credit))
      fail("receive credit returned during reset");
  endfunction

  // Control outputs must be known once reset has acted, and a header or
  // command must be known while it is valid
  logic x_reported;

  function automatic void known_checks();
    if (x_reported || chan_reset || cycle - rst_rise_cycle < 4)
      return;
    if ($isunknown({mesh_rx_hdr_credit, mesh_rx_dat_credit,
                    mesh_tx_hdr_valid, mesh_tx_dat_valid, mc_cmd_valid,
                    mc_rd_ready, mc_wr_valid})
        || (mesh_tx_hdr_valid && $isunknown(mesh_tx_hdr))
        || (mc_cmd_valid && $isunknown(mc_cmd))) begin
      fail($sformatf("unknown node output: rx credit %b/%b, tx valid %b/%b, mc_cmd_valid %b, mc_rd_ready %b, mc_wr_valid %b",
                     mesh_rx_hdr_credit, mesh_rx_dat_credit,
                     mesh_tx_hdr_valid, mesh_tx_dat_valid, mc_cmd_valid,
                     mc_rd_ready, mc_wr_valid));
      x_reported = 1'b1;
    end
  endfunction

  // -------------------------------------------------------------------------
  // The channel-domain cycle
  // -------------------------------------------------------------------------

  always @(posedge clk) begin
    cycle++;

    // Reset pin, with the mesh stop's credits from the first cycle after it
    if (rst_request > 0) begin
      rst_left = rst_request;
      rst_request = 0;
      chan_reset = 1'b1;
      rst_fall_cycle = cycle;
      rst_n <= 1'b0;
    end else if (chan_reset) begin
      rst_left--;
      if (rst_left <= 0) begin
        chan_reset = 1'b0;
        rst_rise_cycle = cycle;
        reset_channel_models();
        rst_n <= 1'b1;
      end
    end

    reset_checks();
    known_checks();

    if (chan_reset) begin
      d_rx_hdr_valid = 1'b0;
      d_rx_dat_valid = 1'b0;
      d_tx_credit = 2'b00;
      d_tx_dat_credit = 1'b0;
      d_rd_valid = 1'b0;
      d_cmd_ready = 1'b0;
      d_wr_ready = 1'b0;
    end else begin
      receive_step();
      deliver_step();
      mem_step();
      cores_step();
      send_step();
    end

    // Where the window's cycles go, seen at the ports
    if (window_open && !window_closed) begin
      if (req_q.size() > 0 && rx_credit[0] == 0)
        window_starved_rx++;
      if (tx_dat_granted == 0)
        window_starved_data++;
      if (tx_granted[1] == 0)
        window_starved_hdr++;
      if (mesh_tx_dat_valid)
        window_flits++;
    end

    mesh_rx_hdr_valid  <= d_rx_hdr_valid;
    mesh_rx_hdr        <= d_rx_hdr;
    mesh_rx_dat_valid  <= d_rx_dat_valid;
    mesh_rx_dat        <= d_rx_dat;
    mesh_tx_hdr_credit <= d_tx_credit;
    mesh_tx_dat_credit <= d_tx_dat_credit;
    mc_cmd_ready       <= d_cmd_ready;
    mc_rd_valid        <= d_rd_valid;
    mc_rd_data         <= d_rd_data;
    mc_wr_ready        <= d_wr_ready;
  end

  // Progress watchdog: work is waiting but nothing moves
  always @(posedge clk) begin
    if (!chan_reset && walk_done && cycle - last_activity > 30000
        && (req_q.size() > 0 || rsp_q.size() > 0 || cmd_q.size() > 0
            || arrive_q0.size() > 0 || arrive_q1.size() > 0)) begin
      fail($sformatf("no progress for 30000 cycles: %0d requests, %0d responses, %0d commands, %0d+%0d arrivals waiting",
                     req_q.size(), rsp_q.size(), cmd_q.size(),
                     arrive_q0.size(), arrive_q1.size()));
      last_activity = cycle;
    end
  end

  // =========================================================================
  // Fabric domain: hresetn and the AHB-Lite master
  // =========================================================================

  typedef struct packed {
    logic        write;
    logic [31:0] addr;
    logic [31:0] wdata;
    logic [2:0]  size;
    logic        posted;
    logic [31:0] id;
  } ahb_op_t;

  // Transfers waiting, in the address phase and in the data phase
  ahb_op_t     ahb_q [$];
  ahb_op_t     ahb_addr_op;
  logic        ahb_addr_busy;
  ahb_op_t     ahb_data_op;
  logic        ahb_data_busy;
  int          ahb_issued;
  int          ahb_completed;
  logic [31:0] ahb_rdata_of [int];
  logic        ahb_err_of [int];
  logic        ahb_abort_of [int];
  logic        ahb_in_data;
  logic        ahb_last_aborted;
  longint      data_cycles;
  logic        err_first_seen;
  longint      ahb_transfers;

  // hresetn pulse, optionally timed from the current data phase
  int          hrst_request;
  int          hrst_left;
  int          hrst_cycles;
  logic        hrst_active;
  int          hrst_after_data;
  int          hrst_arm_length;
  logic        post_reset_req;
  ahb_op_t     post_reset_op;
  int          post_reset_id;
  logic        hrst_released;

  function automatic void ahb_finish(ahb_op_t op, logic [31:0] rdata,
                                     logic err, logic aborted);
    ahb_rdata_of[op.id] = rdata;
    ahb_err_of[op.id] = err;
    ahb_abort_of[op.id] = aborted;
    ahb_completed++;
    if (!aborted)
      ahb_transfers++;
    if (op.posted && (err || aborted))
      fail($sformatf("AHB write 0x%08h = 0x%08h ended %s", op.addr, op.wdata,
                     aborted ? "by hresetn" : "with ERROR"));
  endfunction

  task automatic ahb_present(ahb_op_t op);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr  <= op.addr;
    ahb_hwrite <= op.write;
    ahb_hsize  <= op.size;
    ahb_addr_op = op;
    ahb_addr_busy = 1'b1;
  endtask

  always @(posedge hclk) begin
    hcycle++;

    // hresetn pulse timed from the data phase of a held transfer
    if (hrst_after_data >= 0 && ahb_data_busy
        && data_cycles >= longint'(hrst_after_data)) begin
      hrst_request = hrst_arm_length;
      hrst_after_data = -1;
    end

    hrst_released = 1'b0;
    if (hrst_request > 0) begin
      hrst_left = hrst_request;
      hrst_request = 0;
      hrst_active = 1'b1;
      hrst_cycles = 0;
      hresetn <= 1'b0;
    end else if (hrst_active) begin
      hrst_cycles++;
      hrst_left--;
      if (hrst_left <= 0) begin
        hrst_active = 1'b0;
        hrst_released = 1'b1;
        hresetn <= 1'b1;
      end
    end

    if (hrst_active) begin
      // The master resets with the fabric; open transfers are lost
      if (hrst_cycles >= 3 && !ahb_hreadyout)
        fail("ahb_hreadyout low during hresetn");
      if (ahb_data_busy)
        ahb_finish(ahb_data_op, '0, 1'b1, 1'b1);
      if (ahb_addr_busy)
        ahb_finish(ahb_addr_op, '0, 1'b1, 1'b1);
      while (ahb_q.size() > 0)
        ahb_finish(ahb_q.pop_front(), '0, 1'b1, 1'b1);
      ahb_data_busy = 1'b0;
      ahb_addr_busy = 1'b0;
      ahb_in_data = 1'b0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
    end else begin
      if (hcycle > 8 && $isunknown({ahb_hreadyout, ahb_hresp}))
        fail($sformatf("unknown AHB output: hreadyout %b, hresp %b",
                       ahb_hreadyout, ahb_hresp));

      // Data phase
      if (ahb_data_busy) begin
        data_cycles++;
        if (ahb_hreadyout) begin
          if (ahb_hresp && !err_first_seen)
            fail("ERROR response without its first cycle");
          ahb_finish(ahb_data_op, ahb_hrdata, ahb_hresp, 1'b0);
          ahb_data_busy = 1'b0;
          ahb_in_data = 1'b0;
        end else begin
          if (ahb_hresp)
            err_first_seen = 1'b1;
          if (data_cycles > 4000) begin
            fail("AHB transfer not ended after 4000 hclk cycles");
            ahb_finish(ahb_data_op, '0, 1'b1, 1'b1);
            ahb_data_busy = 1'b0;
            ahb_in_data = 1'b0;
          end
        end
      end

      // Address phase, taken when hready is high
      if (ahb_addr_busy && ahb_hreadyout) begin
        ahb_data_op = ahb_addr_op;
        ahb_data_busy = 1'b1;
        ahb_in_data = 1'b1;
        ahb_addr_busy = 1'b0;
        data_cycles = 0;
        err_first_seen = 1'b0;
        ahb_hwdata <= ahb_addr_op.wdata;
      end

      // Next address phase overlaps the data phase, in the first cycle
      // after a reset too
      if (!ahb_addr_busy && post_reset_req && hrst_released) begin
        post_reset_op.id = 32'(ahb_issued);
        post_reset_id = ahb_issued;
        ahb_issued++;
        post_reset_req = 1'b0;
        ahb_present(post_reset_op);
      end else if (!ahb_addr_busy && ahb_q.size() > 0) begin
        ahb_present(ahb_q.pop_front());
      end else if (!ahb_addr_busy) begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
      end
    end
  end

  // =========================================================================
  // Test sequence helpers
  // =========================================================================

  task automatic clk_wait(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic int ahb_push(logic write, logic [31:0] address,
                                  logic [31:0] wdata, logic [2:0] size,
                                  logic posted);
    ahb_op_t op;
    op.write = write;
    op.addr = address;
    op.wdata = wdata;
    op.size = size;
    op.posted = posted;
    op.id = 32'(ahb_issued);
    ahb_issued++;
    ahb_q.push_back(op);
    return int'(op.id);
  endfunction

  task automatic ahb_access(logic write, logic [31:0] address,
                            logic [31:0] wdata, logic [2:0] size,
                            output logic [31:0] rdata, output logic err);
    int id;
    @(negedge hclk);
    id = ahb_push(write, address, wdata, size, 1'b0);
    while (!ahb_err_of.exists(id))
      @(negedge hclk);
    rdata = ahb_rdata_of[id];
    err = ahb_err_of[id];
    ahb_last_aborted = ahb_abort_of[id];
    ahb_rdata_of.delete(id);
    ahb_err_of.delete(id);
    ahb_abort_of.delete(id);
  endtask

  // Writes queued back to back; ahb_drain waits for them
  task automatic ahb_post(logic [31:0] address, logic [31:0] data);
    @(negedge hclk);
    void'(ahb_push(1'b1, address, data, 3'd2, 1'b1));
    checks++;
  endtask

  task automatic ahb_drain();
    while (ahb_completed != ahb_issued)
      @(negedge hclk);
  endtask

  task automatic ahb_write(logic [31:0] address, logic [31:0] data);
    logic [31:0] rdata;
    logic        err;
    ahb_access(1'b1, address, data, 3'd2, rdata, err);
    checks++;
    if (err)
      fail($sformatf("AHB write 0x%08h = 0x%08h ended with ERROR", address,
                     data));
  endtask

  task automatic ahb_read(logic [31:0] address, output logic [31:0] data);
    logic err;
    ahb_access(1'b0, address, '0, 3'd2, data, err);
    checks++;
    if (err)
      fail($sformatf("AHB read 0x%08h ended with ERROR", address));
  endtask

  task automatic ahb_expect(logic [31:0] address, logic [31:0] value,
                            logic [31:0] mask);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("AHB read 0x%08h: 0x%08h, expected 0x%08h under mask 0x%08h",
                     address, data, value, mask));
  endtask

  // -------------------------------------------------------------------------
  // Start-up: resets, walk, STATUS, NODE_ID
  // -------------------------------------------------------------------------

  task automatic wait_core_ready();
    logic [31:0] status;
    logic        err;
    int          refused;
    refused = 0;
    for (int tries = 0; tries < 2000; tries++) begin
      ahb_access(1'b0, A_STATUS, '0, 3'd2, status, err);
      if (!err && status[0])
        break;
      if (err)
        refused++;
      else
        fail($sformatf("STATUS read OKAY before core ready: 0x%08h", status));
    end
    if (!status[0] || err)
      fail("core never ready");
    note($sformatf("core ready after %0d refused STATUS reads, walk ended %0d cycles after rst_n rose",
                   refused, walk_done_cycle - rst_rise_cycle));
  endtask

  task automatic set_node_id(logic [9:0] value);
    ahb_write(A_NODE_ID, {22'b0, value});
    ahb_expect(A_NODE_ID, {22'b0, value}, 32'h3FF);
    node_id = value;
    node_id_known = 1'b1;
  endtask

  // Entries of banks at or above DIR_BANKS answer ERROR, and every
  // lower bank answers
  task automatic probe_banks();
    logic [31:0] value;
    logic        err;
    dir_banks = 16;
    for (int bank = 7; bank < 16; bank++) begin
      ahb_access(1'b0, A_ENTRY + 32'(bank << 12) + 4, '0, 3'd2, value, err);
      if (bank == 7 && err)
        fail("entry read of bank 7 ended with ERROR");
      if (bank > 7 && err) begin
        dir_banks = bank;
        break;
      end
    end
    note($sformatf("the directory has %0d banks", dir_banks));
  endtask

  task automatic power_on();
    phase = "power-on";
    wait (!hrst_active);
    wait_core_ready();
    probe_banks();
    set_node_id(NODE_HOME);
  endtask

  // -------------------------------------------------------------------------
  // Handler load
  // -------------------------------------------------------------------------

  logic [31:0]  jump_image [0:255];
  logic [127:0] store_image [0:511];
  logic [31:0]  load_list [0:2047];

  task automatic require_file(string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      fail($sformatf("missing input %s", path));
    else
      $fclose(handle);
  endtask

  task automatic load_images();
    require_file("microcode/jump_table.hex");
    require_file("microcode/store.hex");
    $readmemh("microcode/jump_table.hex", jump_image);
    $readmemh("microcode/store.hex", store_image);
  endtask

  task automatic write_bundle(int bundle, logic [127:0] value);
    for (int word = 0; word < 4; word++)
      ahb_post(A_UCODE + 32'(16 * bundle + 4 * word), value[32*word +: 32]);
  endtask

  task automatic load_handlers(string name);
    string path;
    int    bundles;
    int    entries;
    path = {"tests/cases/load_", name, ".hex"};
    require_file(path);
    for (int i = 0; i < 2048; i++)
      load_list[i] = '0;
    $readmemh(path, load_list);
    bundles = 0;
    entries = 0;

    // Bundles first, so no valid entry ever points at an empty store
    for (int i = 0; i < 2048 && load_list[i][31:28] != 4'd0; i++) begin
      if (load_list[i][31:28] == L_BUNDLE) begin
        write_bundle(int'(load_list[i][11:0]),
                     store_image[load_list[i][8:0]]);
        bundles++;
      end
    end
    for (int i = 0; i < 2048 && load_list[i][31:28] != 4'd0; i++) begin
      logic [7:0] opcode = load_list[i][7:0];
      if (load_list[i][31:28] == L_JUMP) begin
        ahb_post(A_JUMP + {22'b0, opcode, 2'b00}, jump_image[opcode]);
        entries++;
      end else if (load_list[i][31:28] == L_ZERO) begin
        ahb_post(A_JUMP + {22'b0, opcode, 2'b00}, '0);
        entries++;
      end
    end
    ahb_drain();

    // Read back the table and the last bundle
    for (int i = 0; i < 2048 && load_list[i][31:28] != 4'd0; i++) begin
      logic [7:0] opcode = load_list[i][7:0];
      if (load_list[i][31:28] == L_JUMP)
        ahb_expect(A_JUMP + {22'b0, opcode, 2'b00}, jump_image[opcode],
                   '1);
      else if (load_list[i][31:28] == L_ZERO)
        ahb_expect(A_JUMP + {22'b0, opcode, 2'b00}, '0, '1);
      else if (load_list[i + 1][31:28] != L_BUNDLE)
        for (int word = 0; word < 4; word++)
          ahb_expect(A_UCODE + 32'(16 * load_list[i][8:0] + 4 * word),
                     store_image[load_list[i][8:0]][32*word +: 32], '1);
    end
    note($sformatf("loaded %0d bundles and %0d jump-table entries (%s)",
                   bundles, entries, name));
  endtask

  // =========================================================================
  // Scripted cases
  // =========================================================================

  logic [1023:0] script [0:8191];

  function automatic logic message_matches(arrival_t seen, expect_t wanted);
    if (((seen.hdr ^ wanted.hdr) & wanted.mask) != '0)
      return 1'b0;
    if (has_line(seen.hdr) && seen.data != wanted.data)
      return 1'b0;
    return 1'b1;
  endfunction

  task automatic script_match(string title);
    // Messages
    for (int i = 0; i < collect_q.size(); i++) begin
      for (int j = 0; j < expect_q.size(); j++) begin
        if (message_matches(collect_q[i], expect_q[j])) begin
          collect_q.delete(i);
          expect_q.delete(j);
          i--;
          checks++;
          break;
        end
      end
    end
    foreach (expect_q[j])
      fail($sformatf("%s: missing %s", title, header_text(expect_q[j].hdr)));
    foreach (collect_q[i]) begin
      fail($sformatf("%s: unexpected %s%s", title,
                     header_text(collect_q[i].hdr),
                     has_line(collect_q[i].hdr) ? " (or its data)" : ""));
    end
    expect_q.delete();
    collect_q.delete();

    // Memory commands and write data
    for (int i = 0; i < mem_log_q.size(); i++) begin
      for (int j = 0; j < expect_mc_q.size(); j++) begin
        if (mem_log_q[i].cmd == expect_mc_q[j].cmd
            && (mem_log_q[i].cmd[63:62] == 2'b01
                || mem_log_q[i].data == expect_mc_q[j].data)) begin
          mem_log_q.delete(i);
          expect_mc_q.delete(j);
          i--;
          checks++;
          break;
        end
      end
    end
    foreach (expect_mc_q[j])
      fail($sformatf("%s: missing memory %s of line 0x%07h", title,
                     expect_mc_q[j].cmd[63:62] == 2'b01 ? "read" : "write",
                     expect_mc_q[j].cmd[25:0]));
    foreach (mem_log_q[i])
      fail($sformatf("%s: unexpected memory %s of line 0x%07h%s", title,
                     mem_log_q[i].cmd[63:62] == 2'b01 ? "read" : "write",
                     mem_log_q[i].cmd[25:0],
                     mem_log_q[i].cmd[63:62] == 2'b01 ? "" : " (or its data)"));
    mem_log_q.delete();
    expect_mc_q.delete();
    flits_mark = tx_flits;
    rsp_waits_mark = rsp_waits;

    // Every receive credit is back
    if (rx_credit[0] != RX_HDR_CREDITS || rx_credit[1] != RX_HDR_CREDITS || rx_dat_credit != RX_DAT_CREDITS)
      fail($sformatf("%s: receive credits %0d/%0d/%0d after quiet, not %0d/%0d/%0d",
                     title, rx_credit[0], rx_credit[1], rx_dat_credit,
                     RX_HDR_CREDITS, RX_HDR_CREDITS, RX_DAT_CREDITS));
  endtask

  function automatic logic channel_idle();
    return req_q.size() == 0 && rsp_q.size() == 0 && flit_q.size() == 0
           && arrive_q0.size() == 0 && arrive_q1.size() == 0
           && cmd_q.size() == 0 && !rd_active;
  endfunction

  task automatic script_quiet(int quiet, int timeout, string title);
    longint start = cycle;
    while (!(channel_idle() && cycle - last_activity >= quiet
             && cycle - start >= quiet)) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: no quiet after %0d cycles (%0d requests, %0d responses unsent, %0d commands)",
                       title, timeout, req_q.size(), rsp_q.size(),
                       cmd_q.size()));
        break;
      end
    end
    script_match(title);
  endtask

  // Case name carried in the data field, right-aligned
  function automatic string text_of(line_data_t value);
    string text = "";
    for (int i = 63; i >= 0; i--)
      if (value[8*i +: 8] != 8'h00)
        text = $sformatf("%s%c", text, value[8*i +: 8]);
    return text;
  endfunction

  function automatic void case_verdict(string title, int errors_before);
    if (title == "start")
      return;
    if (errors == errors_before)
      $display("%s: pass", title);
    else
      $display("%s: FAIL, %0d errors", title, errors - errors_before);
  endfunction

  task automatic run_script(string path);
    logic [1023:0] item;
    logic [7:0]    kind;
    logic [7:0]    flags;
    logic [31:0]   a;
    logic [31:0]   b;
    logic [31:0]   c;
    header_t       hdr;
    header_t       mask;
    line_data_t    data;
    string         title;
    int            cases;
    int            case_errors;

    require_file(path);
    for (int i = 0; i < 8192; i++)
      script[i] = '0;
    $readmemh(path, script);
    scripted = 1'b1;
    flits_mark = tx_flits;
    title = "start";
    cases = 0;
    case_errors = errors;
    for (int i = 0; i < 8192; i++) begin
      item  = script[i];
      kind  = item[1023:1016];
      flags = item[1015:1008];
      a     = item[991:960];
      b     = item[959:928];
      c     = item[927:896];
      hdr   = item[767:640];
      mask  = item[639:512];
      data  = item[511:0];
      if (kind == K_END) begin
        case_verdict(title, case_errors);
        break;
      end
      case (kind)
        K_NOTE: begin
          case_verdict(title, case_errors);
          if (data != '0)
            title = $sformatf("case %0d %s", a, text_of(data));
          else
            title = $sformatf("case %0d %s", a, hdr);
          phase = title;
          case_errors = errors;
          cases++;
        end
        K_SEND: begin
          send_t entry;
          @(negedge clk);
          if (a != 0) begin
            while (script_sent != script_pushed)
              @(negedge clk);
          end
          entry = '0;
          entry.hdr = hdr;
          entry.data = data;
          entry.release_at = (a != 0) ? 32'(last_script_send + a) : 32'(cycle);
          entry.data_delay = b[15:0];
          entry.scripted = 1'b1;
          script_pushed++;
          if (msg_class(hdr))
            rsp_q.push_back(entry);
          else
            req_q.push_back(entry);
        end
        K_EXPECT_TX: begin
          expect_t entry;
          entry.hdr = hdr;
          entry.mask = mask;
          entry.data = data;
          expect_q.push_back(entry);
        end
        K_EXPECT_MC: begin
          mem_log_t entry;
          entry.cmd = hdr[63:0];
          entry.data = data;
          expect_mc_q.push_back(entry);
        end
        K_QUIET:
          script_quiet(int'(a), int'(b), title);
        K_AHB_WR, K_AHB_RD: begin
          logic [31:0] rdata;
          logic        err;
          ahb_access(kind == K_AHB_WR, a, b, flags[F_BYTE] ? 3'd0 : 3'd2,
                     rdata, err);
          checks++;
          if (kind == K_AHB_WR && a == A_NODE_ID && !err)
            node_id = b[9:0];
          if (err != flags[F_ERROR])
            fail($sformatf("%s: AHB %s 0x%08h ended %s", title,
                           kind == K_AHB_WR ? "write" : "read", a,
                           err ? "with ERROR" : "OKAY"));
          else if (kind == K_AHB_RD && !err && flags[F_NONZERO]
                   && (rdata & c) == '0)
            fail($sformatf("%s: AHB read 0x%08h is zero under mask 0x%08h",
                           title, a, c));
          else if (kind == K_AHB_RD && !err && !flags[F_NONZERO]
                   && (rdata & c) != (b & c))
            fail($sformatf("%s: AHB read 0x%08h = 0x%08h, expected 0x%08h under mask 0x%08h",
                           title, a, rdata, b, c));
        end
        K_WAIT:
          clk_wait(int'(a));
        K_HOLD: begin
          @(negedge clk);
          hold = a[5:0];
        end
        K_DRAIN: begin
          longint start = cycle;
          logic   drained = 1'b1;
          while (rsp_q.size() > 0 || rx_credit[1] != RX_HDR_CREDITS || rx_dat_credit != RX_DAT_CREDITS
                 || flit_q.size() > 0) begin
            @(negedge clk);
            if (cycle - start > b) begin
              fail($sformatf("%s: responses not drained in %0d cycles (%0d waiting, %0d class-1 credits)",
                             title, b, rsp_q.size(), rx_credit[1]));
              drained = 1'b0;
              break;
            end
          end
          checks++;

          // The responses must have backed up to the stop, or the queue
          // was never full
          if (flags[F_BACKLOG]) begin
            checks++;
            if (rsp_waits == rsp_waits_mark)
              fail($sformatf("%s: no response waited for a class-1 receive credit; the case proves nothing",
                             title));
            else if (drained)
              note($sformatf("%s: responses waited at the stop for a class-1 receive credit in %0d cycles, and all were taken",
                             title, rsp_waits - rsp_waits_mark));
          end
        end
        K_STUCK: begin
          checks++;
          if (req_q.size() == 0)
            fail($sformatf("%s: requests were not held back; the case proves nothing",
                           title));
          else
            note($sformatf("%s: %0d requests wait for class-0 receive credits",
                           title, req_q.size()));
        end
        K_COUNT: begin
          int seen [2];
          int flits;
          clk_wait(int'(a));
          seen[0] = 0;
          seen[1] = 0;
          foreach (collect_q[j])
            seen[msg_class(collect_q[j].hdr)]++;
          seen[0] += arrive_q0.size();
          seen[1] += arrive_q1.size();
          flits = int'(tx_flits - flits_mark);
          checks++;
          if ((!flags[F_FLITS] && (seen[0] != int'(b[31:16])
                                   || seen[1] != int'(b[15:0])))
              || flits != int'(c))
            fail($sformatf("%s: %0d class-0 headers, %0d class-1 headers and %0d flits with credits held, expected %0d, %0d and %0d",
                           title, seen[0], seen[1], flits, b[31:16],
                           b[15:0], c));
          else
            note($sformatf("%s: exactly %0d class-0 headers, %0d class-1 headers and %0d flits sent with credits held",
                           title, seen[0], seen[1], flits));
        end
        default:
          fail($sformatf("unknown script record %0d at %0d", kind, i));
      endcase
    end
    scripted = 1'b0;
    hold = '0;
    phase = "after script";
    note($sformatf("%s: %0d cases run", path, cases));
  endtask

  // =========================================================================
  // Traffic control and audits
  // =========================================================================

  task automatic traffic_defaults();
    workload_mode = 1'b0;
    k_max = 2;
    think_max = 20;
    pct_getm = 35;
    pct_drop = 30;
    pct_evict = 40;
    answer_delay_max = 3;
    expect_errors = 1'b0;
    pool.delete();
  endtask

  task automatic traffic_until(longint transactions, longint limit);
    longint start = cycle;
    longint target = done_count + transactions;
    traffic_on = 1'b1;
    while (done_count < target) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("traffic made %0d of %0d transactions in %0d cycles",
                       done_count - (target - transactions), transactions,
                       limit));
        break;
      end
    end
  endtask

  task automatic quiesce(longint limit);
    longint start = cycle;
    int     waiting;
    traffic_on = 1'b0;
    forever begin
      waiting = 0;
      for (int c = 0; c < CORES; c++)
        waiting += core_outstanding[c];
      if (waiting == 0 && channel_idle() && hop_q.size() == 0
          && retry_q.size() == 0)
        break;
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d transactions still open %0d cycles after traffic stopped",
                       waiting, limit));
        waiting = 0;
        for (int i = 0; i < TXNS && waiting < 20; i++)
          if (txn_active[i]) begin
            waiting++;
            note($sformatf("open: core %0d txn %0d kind %0d line 0x%07h data %0d acks %0d/%0d since %0d",
                           i >> 8, i & 255, txn_kind[i], txn_line[i],
                           txn_got_data[i], txn_acks[i], txn_expected[i],
                           txn_start[i]));
          end
        break;
      end
    end
    clk_wait(64);
  endtask

  // Memory must hold the latest value of every line no core owns
  task automatic check_memory();
    int lines = 0;
    foreach (golden[line]) begin
      logic [7:0] owner = owner_of(line);
      logic       in_writeback = 1'b0;
      if (owner != 8'hFF)
        continue;
      for (int c = 0; c < CORES; c++)
        if (state_of(7'(c), line) == CS_WB)
          in_writeback = 1'b1;
      if (in_writeback)
        continue;
      lines++;
      if (memory_of(line) != golden[line])
        fail($sformatf("memory of line 0x%07h lost its last write", line));
    end
    checks += lines;
    note($sformatf("memory holds the last value of %0d written lines",
                   lines));
  endtask

  // Directory entries must cover every copy the cores hold
  task automatic audit_line(logic [25:0] line);
    logic [31:0]  high [2];
    logic [31:0]  low;
    logic [127:0] holders = sharers_of(line);
    logic [7:0]   owner = owner_of(line);
    logic [31:0]  stops;
    int           hits;
    int           way_hit;
    logic [31:0]  base;

    base = entry_base(line);
    for (int way = 0; way < 2; way++) begin
      ahb_read(A_ENTRY + base + 32'(8 * way) + 4, high[way]);
      if (high[way][31:24] != 8'h00)
        fail($sformatf("entry of line 0x%07h way %0d flags 0x%02h", line,
                       way, high[way][31:24]));
      if (high[way][8:7] == 2'd3)
        fail($sformatf("entry of line 0x%07h way %0d busy after traffic",
                       line, way));
    end
    hits = 0;
    way_hit = 0;
    for (int way = 0; way < 2; way++)
      if (high[way][8:7] != 2'd0 && high[way][23:9] == line_tag(line)) begin
        hits++;
        way_hit = way;
      end
    if (hits > 1)
      fail($sformatf("line 0x%07h held in both ways", line));

    stops = '0;
    for (int c = 0; c < CORES; c++)
      if (holders[c])
        stops[c >> 2] = 1'b1;
    checks++;
    if (owner != 8'hFF) begin
      if (hits != 1 || high[way_hit][8:7] != 2'd2
          || high[way_hit][6:0] != owner[6:0])
        fail($sformatf("line 0x%07h owned by core %0d, directory has 0x%08h / 0x%08h",
                       line, owner, high[0], high[1]));
    end else if (stops != '0) begin
      if (hits != 1 || high[way_hit][8:7] != 2'd1) begin
        fail($sformatf("line 0x%07h shared by stops 0x%08h, directory has 0x%08h / 0x%08h",
                       line, stops, high[0], high[1]));
      end else begin
        ahb_read(A_ENTRY + base + 32'(8 * way_hit), low);
        if ((low & stops) != stops)
          fail($sformatf("line 0x%07h sharers 0x%08h miss stops 0x%08h",
                         line, low, stops));
      end
    end else if (hits == 1 && high[way_hit][8:7] == 2'd2) begin
      fail($sformatf("line 0x%07h owned in the directory by core %0d, but no core holds it",
                     line, high[way_hit][6:0]));
    end
  endtask

  task automatic audit_pool(int limit);
    int count = 0;
    phase = "directory audit";
    foreach (pool[i]) begin
      if (count >= limit)
        break;
      audit_line(pool[i]);
      count++;
    end
    note($sformatf("directory entries of %0d lines agree with the cores",
                   count));
  endtask

  task automatic read_counters(logic expect_zero);
    logic [31:0] value;
    for (int bank = 0; bank < dir_banks; bank++) begin
      ahb_read(A_COUNT + 32'(8 * bank), value);
      if (expect_zero && value != 0)
        fail($sformatf("bank %0d corrected-error counter %0d", bank, value));
      ahb_read(A_COUNT + 32'(8 * bank + 4), value);
      if (expect_zero && value != 0)
        fail($sformatf("bank %0d uncorrectable-error counter %0d", bank,
                       value));
    end
  endtask

  function automatic void traffic_report(string title);
    note($sformatf("%s: %0d transactions (GETS %0d, GETM %0d, PUTM %0d), %0d retries, %0d forwards and %0d invalidations answered",
                   title, done_count, done_kind[0], done_kind[1],
                   done_kind[2], retry_count, forwards_answered,
                   inv_answered));
    note($sformatf("%s: %0d data checks, %0d single-writer checks, %0d ack counts",
                   title, data_checks, writer_checks, ack_checks));
    checks += int'(data_checks + writer_checks + ack_checks);
  endfunction

  // Line pools
  function automatic logic [25:0] line_at(int bank, int set_index, int tag);
    return {14'(tag), 8'(set_index), 4'(bank)};
  endfunction

  // =========================================================================
  // Tests
  // =========================================================================

  task automatic test_workload();
    longint limit;
    phase = "workload";
    load_handlers("workload");
    traffic_defaults();
    workload_mode = 1'b1;
    k_max = 4;
    think_max = 0;

    // Shared lines: sets 0 to 15 of every bank, loaded by a first GETS each
    for (int set_index = 0; set_index < 16; set_index++)
      for (int bank = 0; bank < 16; bank++)
        shared_pool.push_back(line_at(bank, set_index, 0));
    phase = "workload warm-up";
    foreach (shared_pool[i]) begin
      logic [6:0] core = 7'((i % 32) * 4 + (i / 32) % 3);
      while (core_outstanding[core] >= 4)
        @(negedge clk);
      @(negedge clk);
      void'(issue(core, TK_GETS, shared_pool[i]));
    end
    quiesce(20000);

    // Steady state: the window opens after 600 accepted requests
    phase = "workload";
    window_first = rx_pulse_cycle.size() + 600;
    window_last = window_first + 3000;
    window_open = 1'b0;
    window_closed = 1'b0;
    traffic_on = 1'b1;
    limit = cycle + 60000;
    while (rx_pulse_cycle.size() < window_last && cycle < limit) begin
      @(negedge clk);
      if (!window_open && rx_pulse_cycle.size() >= window_first) begin
        window_open = 1'b1;
        window_start_cycle = rx_pulse_cycle[window_first - 1];
      end
    end
    window_closed = 1'b1;
    if (rx_pulse_cycle.size() < window_last) begin
      fail($sformatf("workload accepted %0d of %0d requests in time",
                     rx_pulse_cycle.size(), window_last));
    end else begin
      real interval;
      window_end_cycle = rx_pulse_cycle[window_last - 1];
      interval = real'(window_end_cycle - window_start_cycle)
                 / real'(window_last - window_first);
      note($sformatf("window: %0d accepted requests from cycle %0d to %0d, sent GETS %0d GETM %0d PUTM %0d, %0d retries",
                     window_last - window_first, window_start_cycle,
                     window_end_cycle, window_kind[0], window_kind[1],
                     window_kind[2], window_retries));
      note($sformatf("window cycles: %0d with requests waiting for a class-0 receive credit, %0d with no transmit data credit at the node, %0d with no class-1 header credit; %0d data flits sent",
                     window_starved_rx, window_starved_data,
                     window_starved_hdr, window_flits));
      // The figure is held to its goal of 2.0 by sign-off, not here, so
      // that the run still checks coherence when the rate is missed
      $display("FIGURE request_interval %0.3f", interval);
      if (interval > 2.0)
        note($sformatf("request interval %0.3f cycles, above the goal of 2.0",
                       interval));
      if (window_retries != 0)
        fail($sformatf("%0d retries in the workload window", window_retries));
    end
    quiesce(20000);
    traffic_report("workload");
    check_memory();
    read_counters(1'b1);
  endtask

  task automatic test_directed();
    load_handlers("full");
    run_script($sformatf("tests/cases/directed_b%0d.hex", dir_banks));
    test_masked_write_held();
    test_buffer_pool();
    test_buffer_timing();
    run_script($sformatf("tests/cases/model_b%0d.hex", dir_banks));
  endtask

  // -------------------------------------------------------------------------
  // Masked write to a way that is poisoned while its handler waits
  // -------------------------------------------------------------------------

  function automatic logic [31:0] entry_base(logic [25:0] line);
    return {15'b0, bank_of(line), line_set(line), 1'b0, 3'b000};
  endfunction

  task automatic test_masked_write_held();
    logic [25:0] lines [$];
    logic [63:0] planted [$];
    logic [31:0] value;
    int          refused;
    logic [6:0]  reader = 7'(core_of(4'd6, 4'd2, 2'd1));

    phase = "masked write held";
    traffic_defaults();
    expect_errors = 1'b1;

    // Shared entries set up through the entry window, one per set
    for (int i = 0; i < 40; i++) begin
      logic [25:0] line = line_at(i % dir_banks, 200 + i / dir_banks, 3);
      logic [55:0] entry = {line_tag(line), 2'd1, 7'd0, 32'h0000_0100};
      lines.push_back(line);
      planted.push_back(encode_entry(entry) ^ 64'h9);
      ahb_post(A_ENTRY + entry_base(line), entry[31:0]);
      ahb_post(A_ENTRY + entry_base(line) + 4, {8'b0, entry[55:32]});
    end
    ahb_drain();

    // Commands back up, so request handlers wait before their update
    hold[H_CMD] = 1'b1;
    foreach (lines[i])
      void'(issue(reader, TK_GETS, lines[i]));
    clk_wait(600);

    // Requests still wait at the stop, so every request context holds a
    // handler that has read its entry and not yet updated it
    checks++;
    if (req_q.size() == 0)
      fail("the node took every GETS; no handler waits between its read and its update");

    // Plant a double error in every entry, then let the handlers run
    foreach (lines[i]) begin
      ahb_post(A_RAW + entry_base(lines[i]), planted[i][31:0]);
      ahb_post(A_RAW + entry_base(lines[i]) + 4, planted[i][63:32]);
    end
    ahb_drain();
    hold[H_CMD] = 1'b0;
    quiesce(20000);

    // A masked update never rewrites a poisoned word
    refused = int'(error_count);
    foreach (lines[i]) begin
      ahb_expect(A_ENTRY + entry_base(lines[i]) + 4, 32'h0200_0000,
                 32'h0300_0000);
      ahb_expect(A_RAW + entry_base(lines[i]), planted[i][31:0], '1);
      ahb_expect(A_RAW + entry_base(lines[i]) + 4, planted[i][63:32], '1);
    end
    for (int bank = 0; bank < dir_banks; bank++) begin
      ahb_read(A_COUNT + 32'(8 * bank + 4), value);
      checks++;
      if (value == 0)
        fail($sformatf("bank %0d counted no uncorrectable error", bank));
    end
    ahb_read(A_ERR_LOG, value);
    checks++;
    if (!value[31])
      fail("ERR_LOG not valid after uncorrectable errors");
    note($sformatf("%0d GETS answered with data and %0d with ERROR; every planted word kept",
                   lines.size() - refused, refused));

    // A full write clears one again
    ahb_post(A_ENTRY + entry_base(lines[0]), 32'h0);
    ahb_post(A_ENTRY + entry_base(lines[0]) + 4, 32'h0);
    ahb_expect(A_ENTRY + entry_base(lines[0]) + 4, 32'h0, 32'hFF00_0180);
    ahb_expect(A_RAW + entry_base(lines[0]), 32'h0, '1);
    ahb_expect(A_RAW + entry_base(lines[0]) + 4, 32'h0, '1);
    line_sharers.delete();
    cache_state.delete();
    expect_errors = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // Line buffer pool with the read data held at the memory controller
  // -------------------------------------------------------------------------

  // Dispatch takes a buffer for every GETS and leaves eight of the 64 to
  // messages that carry a line. The read-return FIFO holds 48 reads.
  localparam int BUFFERS       = 64;
  localparam int BUFFER_SPARE  = 8;
  localparam int READ_FIFO     = 48;
  localparam int POOL_REQUESTS = 64;
  localparam int POOL_ROUNDS   = 7;

  function automatic void expect_message(header_t hdr, header_t mask,
                                         line_data_t data);
    expect_t entry;
    entry.hdr = hdr;
    entry.mask = mask;
    entry.data = data;
    expect_q.push_back(entry);
  endfunction

  function automatic void expect_memory(logic [1:0] op, logic [25:0] line,
                                        line_data_t data);
    mem_log_t entry;
    entry.cmd = {op, 36'b0, line};
    entry.data = data;
    expect_mc_q.push_back(entry);
  endfunction

  task automatic wait_still(int quiet, int timeout, string title);
    longint start = cycle;
    while (cycle - last_activity < quiet || cycle - start < quiet) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: the ports never went quiet", title));
        break;
      end
    end
  endtask

  task automatic write_entry(logic [25:0] line, int way, logic [55:0] entry);
    ahb_post(A_ENTRY + entry_base(line) + 32'(8 * way), entry[31:0]);
    ahb_post(A_ENTRY + entry_base(line) + 32'(8 * way) + 4,
             {8'b0, entry[55:32]});
    ahb_drain();
  endtask

  task automatic test_buffer_pool();
    header_t     no_requester;
    header_t     hdr;
    logic [25:0] line;
    logic [25:0] acked;
    logic [25:0] probed;
    logic [25:0] held [$];
    logic [6:0]  core;
    logic [9:0]  agent;
    logic [6:0]  prober;
    logic [31:0] value;
    longint      pulses;
    longint      reads;
    int          polls;
    int          stuck_set;
    string       title;

    // Requester fields of the node's answers are not compared
    no_requester = '1;
    no_requester[65:48] = '0;
    agent = {2'd3, 4'd1, 4'd1};
    prober = core_of(4'd6, 4'd3, 2'd2);
    scripted = 1'b1;
    flits_mark = tx_flits;

    for (int round = 0; round < POOL_ROUNDS; round++) begin
      title = $sformatf("buffer pool round %0d", round);
      phase = title;

      // A busy line that waits for its last acknowledgement, a shared line
      // for the probe, and busy lines in the set of the last GETS taken,
      // whose acknowledgements wait in their slots while those GETS wait
      // for room at the memory controller
      acked = line_at(5, 190 + round, 49);
      probed = line_at(6, 190 + round, 50);
      stuck_set = 130 + 8 * round + (BUFFERS - BUFFER_SPARE - 1) / 8;
      write_entry(acked, 0, {line_tag(acked), 2'd3, 7'd0, 32'h0000_0200});
      write_entry(probed, 0, {line_tag(probed), 2'd1, 7'd0, 32'h0000_0004});
      held.delete();
      for (int slot = 0; slot < round; slot++) begin
        line = line_at(7 - slot, stuck_set, 51);
        write_entry(line, 1, {line_tag(line), 2'd3, 7'd0, 32'h0000_0200});
        held.push_back(line);
      end

      // More GETS misses than dispatch may take buffers for
      hold[H_RD] = 1'b1;
      pulses = rx_pulses[0];
      reads = read_commands;
      for (int i = 0; i < POOL_REQUESTS; i++) begin
        line = line_at(i % 8, 130 + 8 * round + i / 8, 64 + round);
        core = 7'({i[4:0], 2'(i / 32)});
        hdr = make_header(place_of(core), node_id, T_GETS,
                          8'(64 * round + i), line, '0, '0, '0);
        push_request(hdr, '0, cycle);
        expect_message(make_header(node_id, place_of(core), T_DATA_S,
                                   8'(64 * round + i), line, '0, '0, '0),
                       no_requester, memory_of(line));
        expect_memory(2'b01, line, '0);
      end
      wait_still(400, 20000, title);
      checks += 2;
      if (rx_pulses[0] - pulses != BUFFERS - BUFFER_SPARE)
        fail($sformatf("%s: %0d GETS taken with the read data held, not %0d",
                       title, rx_pulses[0] - pulses, BUFFERS - BUFFER_SPARE));
      if (read_commands - reads != READ_FIFO)
        fail($sformatf("%s: %0d reads outstanding, not %0d", title,
                       read_commands - reads, READ_FIFO));
      note($sformatf("%s: %0d GETS taken and %0d reads outstanding with the read data held",
                     title, rx_pulses[0] - pulses, read_commands - reads));

      // A response without a line still runs
      push_response(make_header(agent, node_id, T_INV_ACK, '0, acked, '0, '0,
                                '0), '0, cycle);
      value = 32'h180;
      for (polls = 0; polls < 40 && value[8:7] != 2'd0; polls++)
        ahb_read(A_ENTRY + entry_base(acked) + 4, value);
      checks++;
      if (value[8:7] != 2'd0)
        fail($sformatf("%s: INV_ACK not served while the reads are held (entry 0x%08h)",
                       title, value));
      foreach (held[i])
        push_response(make_header(agent, node_id, T_INV_ACK, '0, held[i],
                                  '0, '0, '0), '0, cycle);
      clk_wait(40);

      // A response that asks for a buffer waits for one. Jump-table reads
      // meanwhile leave its own entry in force, so it starts at the
      // prefetched offset of its shared line, and it has its buffer.
      push_response(make_header(place_of(prober), node_id, T_PROBE,
                                8'(round), probed, '0, '0, '0), '0, cycle);
      expect_message(make_header(node_id, place_of(prober), T_RETRY,
                                 8'(round), 26'h11, '0, '0, 8'h11), '1, '0);
      clk_wait(100);
      ahb_read(A_JUMP + 4 * T_BITS, value);
      checks++;
      if (value[11:9] != 3'b101)
        fail($sformatf("%s: jump-table entry 0x%08h of the test handler is not a valid one without prefetch",
                       title, value));
      ahb_read(A_JUMP + 4 * T_SWEEP, value);
      clk_wait(50);

      hold[H_RD] = 1'b0;
      script_quiet(64, 30000, title);
      foreach (held[i])
        ahb_expect(A_ENTRY + entry_base(held[i]) + 8 + 4, 32'h0, 32'h180);
    end
    scripted = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // Buffer release timing, one held read at a time
  // -------------------------------------------------------------------------

  // Cycles from the second beat of a read, whose parked reply frees the
  // last buffer beyond the spare eight, to the class-0 receive credit of
  // the GETS that dispatch then takes
  localparam int FREE_TO_CREDIT = 18;
  localparam int TIMING_STEPS   = READ_FIFO;

  task automatic test_buffer_timing();
    header_t     no_requester;
    header_t     hdr;
    logic [25:0] line;
    logic [6:0]  core;
    longint      pulses;
    longint      beat;
    int          credits;
    int          requests;
    string       title;

    no_requester = '1;
    no_requester[65:48] = '0;
    scripted = 1'b1;
    flits_mark = tx_flits;
    title = "buffer release timing";
    phase = title;

    // Fill the pool, then keep one GETS waiting for every read let through
    hold[H_RD] = 1'b1;
    read_grants = 0;
    pulses = rx_pulses[0];
    requests = BUFFERS - BUFFER_SPARE + TIMING_STEPS;
    for (int i = 0; i < requests; i++) begin
      line = line_at(i % 8, 220 + i / 8, 90);
      core = 7'({i[4:0], 2'((i / 32) % 3)});
      hdr = make_header(place_of(core), node_id, T_GETS, 8'(i), line, '0,
                        '0, '0);
      push_request(hdr, '0, cycle);
      expect_message(make_header(node_id, place_of(core), T_DATA_S, 8'(i),
                                 line, '0, '0, '0),
                     no_requester, memory_of(line));
      expect_memory(2'b01, line, '0);
    end
    wait_still(400, 20000, title);
    checks++;
    if (rx_pulses[0] - pulses != BUFFERS - BUFFER_SPARE)
      fail($sformatf("%0d GETS taken with the read data held, not %0d",
                     rx_pulses[0] - pulses, BUFFERS - BUFFER_SPARE));

    // Each read frees its buffer once its reply has left, and exactly one
    // waiting GETS must be taken at a fixed distance from its last beat.
    // The reads return in the order of the GETS, and dispatch took the
    // highest buffers first, so the early reads free 63, 62 and onward.
    for (int step = 0; step < TIMING_STEPS; step++) begin
      pulses = rx_pulse_cycle.size();
      beat = read_done_cycle;
      read_grants = 1;
      for (int wait_cycles = 0; read_done_cycle == beat; wait_cycles++) begin
        @(negedge clk);
        if (wait_cycles > 1000) begin
          fail($sformatf("read %0d never returned", step));
          break;
        end
      end
      beat = read_done_cycle;
      clk_wait(3 * FREE_TO_CREDIT);
      credits = rx_pulse_cycle.size() - int'(pulses);
      checks++;
      if (credits != 1)
        fail($sformatf("read %0d freed its buffer and %0d GETS were taken, not 1",
                       step, credits));
      else if (rx_pulse_cycle[pulses] - beat != FREE_TO_CREDIT)
        fail($sformatf("read %0d freed its buffer and the GETS credit came %0d cycles after its last beat, not %0d",
                       step, rx_pulse_cycle[pulses] - beat, FREE_TO_CREDIT));
    end
    note($sformatf("%s: %0d held reads returned one at a time", title,
                   TIMING_STEPS));

    hold[H_RD] = 1'b0;
    script_quiet(64, 30000, title);
    scripted = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // Collisions: hot lines, full sets, one bank, three banks
  // -------------------------------------------------------------------------

  task automatic config_reads(int slice_index, int count);
    logic [31:0] value;
    int          bank = slice_index % dir_banks;
    for (int i = 0; i < count; i++) begin
      logic [31:0] base = {15'b0, 4'(bank), 8'(rand_below(64)), 1'b0,
                           3'b000};
      ahb_read(A_ENTRY + base + 32'(8 * rand_below(2)) + 4, value);
      if (value[31:24] != 8'h00)
        fail($sformatf("entry read in bank %0d flags 0x%02h", bank,
                       value[31:24]));
    end
  endtask

  task automatic traffic_with_reads(longint transactions, int slice_index);
    longint target = done_count + transactions;
    longint limit = cycle + 40 * transactions + 20000;
    traffic_on = 1'b1;
    while (done_count < target && cycle < limit)
      config_reads(slice_index, 4);
    if (done_count < target)
      fail($sformatf("traffic stalled at %0d of %0d transactions",
                     done_count - (target - transactions), transactions));
  endtask

  task automatic test_collide();
    traffic_defaults();

    // Hot lines and full sets in bank 3, shared and owned
    phase = "collide hot";
    for (int tag = 0; tag < 6; tag++)
      pool.push_back(line_at(3, 7, 16 + tag));
    for (int tag = 0; tag < 4; tag++)
      pool.push_back(line_at(3, 9, 32 + tag));
    for (int i = 0; i < 6; i++)
      pool.push_back(line_at(5 + i % 2, 20 + i, 1));
    k_max = 2;
    think_max = 30;
    traffic_with_reads(500, 3);
    quiesce(30000);
    audit_pool(16);
    check_memory();

    // Every line in one bank at the full rate
    phase = "collide one bank";
    pool.delete();
    for (int set_index = 0; set_index < 48; set_index++)
      pool.push_back(line_at(9, set_index, 2));
    for (int tag = 0; tag < 3; tag++)
      pool.push_back(line_at(9, 60, 40 + tag));
    k_max = 3;
    think_max = 4;
    traffic_with_reads(800, 9);
    quiesce(30000);
    audit_pool(24);

    // Three banks in turn
    phase = "collide three banks";
    pool.delete();
    for (int set_index = 0; set_index < 16; set_index++)
      for (int bank = 2; bank < 13; bank += 5)
        pool.push_back(line_at(bank, 100 + set_index, 5));
    think_max = 6;
    traffic_with_reads(600, 7);
    quiesce(30000);
    audit_pool(24);
    check_memory();
    read_counters(1'b1);
  endtask

  // -------------------------------------------------------------------------
  // Back-pressure on every output
  // -------------------------------------------------------------------------

  // Receive-side state, for a failure report
  function automatic string receive_state();
    string text;
    text = $sformatf("receive credits %0d/%0d, data %0d; %0d requests, %0d responses and %0d flits waiting; last lines sent:",
                     rx_credit[0], rx_credit[1], rx_dat_credit, req_q.size(),
                     rsp_q.size(), flit_q.size());
    foreach (recent_line_q[i])
      text = {text, $sformatf(" %s 0x%07h", type_name(msg_type(recent_line_q[i])),
                              msg_line(recent_line_q[i]))};
    return text;
  endfunction

  task automatic test_backpressure();
    longint stall_start;
    longint pulses_before;
    int     waited;
    traffic_defaults();
    for (int i = 0; i < 24; i++)
      pool.push_back(line_at(i % 16, 40 + i / 16, 6));
    for (int tag = 0; tag < 4; tag++)
      pool.push_back(line_at(12, 90, 50 + tag));
    k_max = 3;
    think_max = 10;
    answer_delay_max = 60;

    // Random stalls on every output of the bench
    phase = "back-pressure random";
    cmd_ready_pct = 50;
    wr_ready_pct = 40;
    fork
      begin
        longint target = done_count + 800;
        while (done_count < target) begin
          clk_wait(20 + rand_below(200));
          hold = 5'(rand32());
          clk_wait(10 + rand_below(150));
          hold = '0;
        end
      end
      traffic_until(800, 200000);
    join
    hold = '0;

    // Class-0 credits held for long: every request context waits to send,
    // while answers to earlier forwards keep arriving from slow cores
    phase = "back-pressure class 0 held";
    cmd_ready_pct = 100;
    wr_ready_pct = 100;
    answer_delay_max = 600;
    clk_wait(300);
    answer_delay_max = 2;
    hold[H_TX0] = 1'b1;
    stall_start = cycle;
    pulses_before = rx_pulses[1];
    waited = 0;
    while (cycle - stall_start < 1000) begin
      @(negedge clk);
      if (rsp_q.size() > 0 && rx_credit[1] == 0)
        waited++;
      else
        waited = 0;
      if (waited > 400) begin
        fail({"responses wait 400 cycles for class-1 receive credits while class 0 is held: ",
              receive_state()});
        waited = 0;
      end
    end
    checks++;
    note($sformatf("class 0 held 1000 cycles: %0d requests waiting, %0d responses taken",
                   req_q.size(), rx_pulses[1] - pulses_before));
    if (rx_pulses[1] == pulses_before)
      fail("no response was taken while class 0 was held");
    hold = '0;
    traffic_until(300, 100000);

    // Slow memory controller
    phase = "back-pressure memory";
    cmd_ready_pct = 15;
    wr_ready_pct = 10;
    traffic_until(300, 200000);
    cmd_ready_pct = 100;
    wr_ready_pct = 100;
    quiesce(60000);
    audit_pool(28);
    check_memory();
  endtask

  task automatic test_stress();
    load_handlers("full");
    test_collide();
    test_backpressure();
    traffic_report("stress");
  endtask

  // -------------------------------------------------------------------------
  // Core reset in mid-traffic
  // -------------------------------------------------------------------------

  task automatic test_reset_core();
    logic [31:0] rdata;
    logic        err;
    logic [31:0] value;
    load_handlers("full");
    traffic_defaults();
    for (int i = 0; i < 32; i++)
      pool.push_back(line_at(i % 16, 10 + i / 16, 7));
    k_max = 3;
    think_max = 8;

    phase = "reset traffic";
    traffic_until(1000, 100000);

    // An AHB write held across rst_n must end with ERROR
    phase = "rst_n pulse";
    fork
      ahb_access(1'b1, A_NODE_ID, 32'h0000_01AB, 3'd2, rdata, err);
      begin
        wait (ahb_in_data);
        @(negedge clk);
        rst_request = 40;
        traffic_on = 1'b0;
      end
    join
    checks++;
    if (!err)
      fail("AHB write held across rst_n ended OKAY");
    else
      note("AHB write held across rst_n ended with ERROR");
    traffic_on = 1'b0;
    node_id_known = 1'b0;

    // A transfer started during the reset is refused too
    ahb_access(1'b0, A_CTRL, '0, 3'd2, rdata, err);
    checks++;
    if (!err && !walk_done)
      fail("AHB read during the core reset or walk ended OKAY");

    // Credits right after the walk, counted from the first cycle
    wait (!chan_reset);
    run_script($sformatf("tests/cases/reset_credit_b%0d.hex", dir_banks));
    wait_core_ready();
    ahb_read(A_NODE_ID, value);
    checks++;
    if (value[9:0] == 10'h1AB)
      fail("the write held across rst_n was performed after reset");
    set_node_id(NODE_HOME);

    // Traffic again, on the rewritten directory
    phase = "after reset";
    traffic_until(1000, 100000);
    quiesce(30000);
    audit_pool(32);
    check_memory();
    traffic_report("core reset");
  endtask

  // -------------------------------------------------------------------------
  // Fabric reset in mid-traffic
  // -------------------------------------------------------------------------

  int pulses_caught;

  task automatic fabric_pulse(logic write, logic [31:0] address,
                              logic [31:0] wdata, int after, int length,
                              logic [31:0] next_address,
                              logic [31:0] next_value);
    logic [31:0] rdata;
    logic        err;
    int          id;

    // The next transfer starts in the first hclk cycle after the reset
    post_reset_op = '0;
    post_reset_op.addr = next_address;
    post_reset_op.size = 3'd2;
    post_reset_req = 1'b1;
    hrst_arm_length = length;
    hrst_after_data = after;
    ahb_access(write, address, wdata, 3'd2, rdata, err);
    if (!ahb_last_aborted) begin
      hrst_after_data = -1;
      post_reset_req = 1'b0;
      note($sformatf("transfer ended before the hresetn pulse (%0d cycles)",
                     after));
      return;
    end
    pulses_caught++;
    while (post_reset_req || hrst_active)
      @(negedge hclk);
    id = post_reset_id;
    while (!ahb_err_of.exists(id))
      @(negedge hclk);
    checks++;
    if (ahb_err_of[id])
      fail($sformatf("first transfer after hresetn (pulse %0d cycles into the data phase) ended with ERROR",
                     after));
    else if (ahb_rdata_of[id] != next_value)
      fail($sformatf("first transfer after hresetn (pulse %0d cycles into the data phase) read 0x%08h, expected 0x%08h",
                     after, ahb_rdata_of[id], next_value));
    ahb_rdata_of.delete(id);
    ahb_err_of.delete(id);
    ahb_abort_of.delete(id);
  endtask

  task automatic test_reset_fabric();
    logic [31:0] jump_gets;
    traffic_defaults();
    for (int i = 0; i < 32; i++)
      pool.push_back(line_at(i % 16, 30 + i / 16, 8));
    k_max = 3;
    think_max = 8;
    jump_gets = jump_image[T_GETS];
    ahb_write(A_BAD_MSG, 0);

    phase = "fabric traffic";
    traffic_until(500, 100000);

    // Old accesses pending on the clk side when hresetn falls
    phase = "hresetn pulses";
    pulses_caught = 0;
    for (int after = 0; after < 8; after++) begin
      fabric_pulse(1'b0, A_NODE_ID, '0, after, 2, A_JUMP + 4 * T_GETS,
                   jump_gets);
      fabric_pulse(1'b0, A_ENTRY + 32'(8 * (after + 64)) + 4, '0, after, 3,
                   A_NODE_ID, {22'b0, NODE_HOME});
      fabric_pulse(1'b1, A_NODE_ID, {22'b0, NODE_HOME}, after, 2,
                   A_BAD_MSG, 32'h0);
      traffic_until(30, 100000);
    end

    note($sformatf("%0d of 24 hresetn pulses fell in a transfer's data phase; each next transfer, in the first hclk cycle after the pulse, ended with its own data",
                   pulses_caught));

    // A long fabric reset while the core runs on
    phase = "hresetn long";
    hrst_request = 400;
    traffic_until(400, 100000);
    wait (!hrst_active);
    ahb_expect(A_NODE_ID, {22'b0, NODE_HOME}, 32'h3FF);
    ahb_expect(A_STATUS, 32'h1, 32'h1);
    traffic_until(300, 100000);
  endtask

  // -------------------------------------------------------------------------
  // AHB: handler swap during traffic, counters and BAD_MSG
  // -------------------------------------------------------------------------

  logic [159:0] swap_list [0:511];

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] jump_moved;
    int          moved;
    int          spare;

    phase = "ahb traffic";
    traffic_until(300, 100000);

    // A relocated copy of the GETS handler, written while it is unreachable
    phase = "handler swap";
    require_file("tests/cases/swap_gets.hex");
    for (int i = 0; i < 512; i++)
      swap_list[i] = '0;
    $readmemh("tests/cases/swap_gets.hex", swap_list);
    moved = 0;
    jump_moved = '0;
    spare = -1;
    for (int i = 0; i < 512 && swap_list[i][159:156] != 4'd0; i++) begin
      if (swap_list[i][159:156] == L_BUNDLE) begin
        write_bundle(int'(swap_list[i][139:128]), swap_list[i][127:0]);
        moved++;
      end else if (swap_list[i][159:156] == L_JUMP) begin
        jump_moved = swap_list[i][31:0];
      end else if (swap_list[i][159:156] == L_ZERO) begin
        spare = int'(swap_list[i][139:128]);
      end
    end
    for (int round = 0; round < 4; round++) begin
      ahb_write(A_JUMP + 4 * T_GETS, jump_moved);
      traffic_until(80, 100000);
      ahb_write(A_JUMP + 4 * T_GETS, jump_image[T_GETS]);
      traffic_until(80, 100000);
    end
    note($sformatf("GETS entry swapped 8 times between its two copies (%0d bundles moved)",
                   moved));

    // Dispatch stopped: the active handler's bundles are rewritten
    phase = "stopped rewrite";
    ahb_write(A_JUMP + 4 * T_GETS, jump_moved);
    ahb_write(A_CTRL, 32'h1);
    for (int tries = 0; tries < 2000; tries++) begin
      ahb_read(A_STATUS, value);
      if (value[2:0] == 3'b111)
        break;
    end
    checks++;
    if (value[2:0] != 3'b111)
      fail($sformatf("STATUS 0x%08h: dispatch never idle under CTRL.stop",
                     value));
    while (cmd_q.size() > 0 || rd_active || arrive_q0.size() > 0
           || arrive_q1.size() > 0)
      @(negedge clk);
    clk_wait(100);
    begin
      longint pulses = rx_pulses[0] + rx_pulses[1];
      longint sent = tx_headers[0] + tx_headers[1];
      for (int i = 0; i < 512; i++) begin
        if (swap_list[i][159:156] == 4'd0)
          break;
        if (swap_list[i][159:156] == L_BUNDLE) begin
          int bundle = int'(swap_list[i][139:128]);
          write_bundle(bundle, 128'h0);
        end
      end
      for (int i = 0; i < 512; i++) begin
        if (swap_list[i][159:156] == 4'd0)
          break;
        if (swap_list[i][159:156] == L_BUNDLE)
          write_bundle(int'(swap_list[i][139:128]), swap_list[i][127:0]);
      end
      ahb_drain();
      clk_wait(50);
      checks++;
      if (rx_pulses[0] + rx_pulses[1] != pulses
          || tx_headers[0] + tx_headers[1] != sent)
        fail("messages moved while dispatch was stopped and idle");
    end
    ahb_write(A_CTRL, 32'h0);
    traffic_until(400, 100000);
    ahb_write(A_JUMP + 4 * T_GETS, jump_image[T_GETS]);

    // Unknown opcodes in traffic: dropped and counted exactly
    phase = "bad messages";
    ahb_write(A_BAD_MSG, 0);
    for (int i = 0; i < 5; i++) begin
      logic [7:0] opcode = (i % 2 == 0) ? 8'h55 : 8'hE5;
      header_t hdr = make_header(place_of(7'd9), node_id, opcode, 8'(i),
                                 line_at(0, 1, 9), '0, '0, '0);
      @(negedge clk);
      if (opcode[7])
        push_response(hdr, written_value(7'd9, 32'(i)), cycle);
      else
        push_request(hdr, '0, cycle);
      traffic_until(20, 100000);
    end
    quiesce(30000);
    ahb_expect(A_BAD_MSG, 32'd5, 32'hFFFF);
    ahb_write(A_BAD_MSG, 0);
    ahb_expect(A_BAD_MSG, 32'd0, 32'hFFFF);

    // Microcode staging: a read shows the stored word until word 3
    phase = "bundle staging";
    if (spare < 0) begin
      fail("no spare bundle for the staging check");
    end else begin
      logic [31:0] base = A_UCODE + 32'(16 * spare);
      write_bundle(spare, {32'h4444_4444, 32'h3333_3333, 32'h2222_2222,
                           32'h1111_1111});
      ahb_write(base, 32'hAAAA_0000);
      ahb_write(base + 4, 32'hAAAA_0001);
      ahb_write(base + 8, 32'hAAAA_0002);
      ahb_expect(base, 32'h1111_1111, '1);
      ahb_expect(base + 8, 32'h3333_3333, '1);
      ahb_write(base + 12, 32'hAAAA_0003);
      for (int word = 0; word < 4; word++)
        ahb_expect(base + 32'(4 * word), 32'hAAAA_0000 + 32'(word), '1);
    end

    // Counters clear on a write
    phase = "counters";
    read_counters(1'b1);
    ahb_write(A_COUNT + 8 * 5, 0);
    ahb_expect(A_COUNT + 8 * 5, 0, '1);
    ahb_expect(A_ERR_LOG, 0, 32'h8000_0000);
    audit_pool(32);
    check_memory();
  endtask

  task automatic test_fabric();
    load_handlers("full");
    test_reset_fabric();
    test_ahb();
    traffic_report("fabric");
  endtask

  // =========================================================================
  // Main sequence
  // =========================================================================

  initial begin
    read_options();
    errors = 0;
    checks = 0;
    phase = "start";
    rst_n = 1'b0;
    hresetn = 1'b0;
    cycle = 0;
    hcycle = 0;
    rng = 32'h9E37_79B9 ^ 32'(seed * 747796405 + 1);
    if (rng == 0)
      rng = 1;
    rst_request = 0;
    rst_left = 12;
    chan_reset = 1'b1;
    rst_fall_cycle = 0;
    rst_rise_cycle = 0;
    walk_done_cycle = 0;
    hold = '0;
    x_reported = 1'b0;
    scripted = 1'b0;
    traffic_on = 1'b0;
    workload_mode = 1'b0;
    node_id = NODE_HOME;
    node_id_known = 1'b0;
    dir_banks = 16;
    cmd_ready_pct = 100;
    wr_ready_pct = 100;
    last_activity = 0;
    last_script_send = 0;
    script_pushed = 0;
    script_sent = 0;
    arrival_seq = 0;
    write_serial = 0;
    done_count = 0;
    retry_count = 0;
    error_count = 0;
    data_checks = 0;
    writer_checks = 0;
    ack_checks = 0;
    forwards_answered = 0;
    inv_answered = 0;
    window_open = 1'b0;
    window_closed = 1'b0;
    window_retries = 0;
    window_starved_rx = 0;
    window_starved_data = 0;
    window_starved_hdr = 0;
    window_flits = 0;
    mem_reads = 0;
    mem_writes = 0;
    read_commands = 0;
    tx_flits = 0;
    rsp_waits = 0;
    rsp_waits_mark = 0;
    for (int i = 0; i < 3; i++) begin
      done_kind[i] = 0;
      window_kind[i] = 0;
    end
    tx_headers[0] = 0;
    tx_headers[1] = 0;
    reset_channel_models();
    for (int c = 0; c < CORES; c++) begin
      core_next_issue[c] = 0;
      core_next_txn[c] = 8'(c * 37);
      for (int s = 0; s < 16; s++)
        core_slot_round[c][s] = '0;
    end
    d_tx_credit = 2'b00;
    d_tx_dat_credit = 1'b0;
    mesh_rx_hdr_valid = 1'b0;
    mesh_rx_hdr = '0;
    mesh_rx_dat_valid = 1'b0;
    mesh_rx_dat = '0;
    mesh_tx_hdr_credit = 2'b00;
    mesh_tx_dat_credit = 1'b0;
    mc_cmd_ready = 1'b0;
    mc_rd_valid = 1'b0;
    mc_rd_data = '0;
    mc_wr_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hmastlock = 1'b0;
    ahb_hwdata = '0;
    ahb_addr_busy = 1'b0;
    ahb_data_busy = 1'b0;
    ahb_issued = 0;
    ahb_completed = 0;
    ahb_in_data = 1'b0;
    ahb_last_aborted = 1'b0;
    ahb_transfers = 0;
    post_reset_id = -1;
    hrst_released = 1'b0;
    hrst_request = 0;
    hrst_left = 6;
    hrst_cycles = 0;
    hrst_active = 1'b1;
    hrst_after_data = -1;
    hrst_arm_length = 6;
    post_reset_req = 1'b0;
    data_cycles = 0;

    $display("gaida_dnc_tb: test %s, seed %0d, memory latency %0d, clk %0.4f ns",
             test_name, seed, mem_latency, period_ns);
    load_images();
    power_on();
    case (test_name)
      "workload":     test_workload();
      "directed":     test_directed();
      "stress":       test_stress();
      "reset_core":   test_reset_core();
      "fabric":       test_fabric();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  task automatic finish_run();
    phase = "end";
    $display("%0d checks, %0d AHB transfers, %0d memory reads, %0d memory writes, %0d cycles",
             checks, ahb_transfers, mem_reads, mem_writes, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      if (checks == 0)
        $display("no check was made");
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Run watchdog
  initial begin
    #1;
    #(watchdog_ns * 1.0);
    fail($sformatf("watchdog: run still going after %0d ns", watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

endmodule
