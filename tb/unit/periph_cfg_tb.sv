// ---------------------------------------------------------------------------
// periph_cfg_tb.sv  AHB crossing, configuration map and both resets
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module periph_cfg_tb;

  import dnc_pkg::*;

  localparam int NB = 12;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #0.4165 clk = ~clk;

  // The fabric clock drifts against clk
  initial begin
    #0.37;
    forever #1.2507 hclk = ~hclk;
  end

  // -------------------------------------------------------------------------
  // Units
  // -------------------------------------------------------------------------

  logic          rst_north;
  logic          rst_centre;
  logic          rst_bank;
  logic          rst_south;
  logic          rst_fabric;
  logic          core_ready;
  logic [NB-1:0] walk_done = '0;

  rst_tree #(
    .DIR_BANKS (NB)
  ) u_rst (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .walk_done  (walk_done),
    .rst_north  (rst_north),
    .rst_centre (rst_centre),
    .rst_bank   (rst_bank),
    .rst_south  (rst_south),
    .rst_fabric (rst_fabric),
    .core_ready (core_ready)
  );

  logic        hsel = 1'b0;
  logic [31:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  logic        cx_req;
  logic        cx_flush;
  logic [31:0] cx_addr;
  logic        cx_write;
  logic [31:0] cx_wdata;
  logic        cx_ack;
  logic        cx_flush_ack;
  logic [31:0] cx_rdata;
  logic        cx_err;

  ahb_slave u_ahb (
    .hclk          (hclk),
    .rst           (rst_fabric),
    .ahb_hsel      (hsel),
    .ahb_haddr     (haddr),
    .ahb_htrans    (htrans),
    .ahb_hwrite    (hwrite),
    .ahb_hsize     (hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (hreadyout),
    .ahb_hwdata    (hwdata),
    .ahb_hrdata    (hrdata),
    .ahb_hreadyout (hreadyout),
    .ahb_hresp     (hresp),
    .cx_req        (cx_req),
    .cx_flush      (cx_flush),
    .cx_addr       (cx_addr),
    .cx_write      (cx_write),
    .cx_wdata      (cx_wdata),
    .cx_ack        (cx_ack),
    .cx_flush_ack  (cx_flush_ack),
    .cx_rdata      (cx_rdata),
    .cx_err        (cx_err),
    .cx_core_ready (core_ready)
  );

  logic              dq_valid;
  logic [DREQ_W-1:0] dq_data;
  logic              dq_ready;
  logic              dq_grant = 1'b0;
  logic              dr_valid = 1'b0;
  logic [63:0]       dr_data = '0;
  logic              jt_cfg_valid;
  logic              jt_cfg_write;
  logic [7:0]        jt_cfg_addr;
  logic [31:0]       jt_cfg_wdata;
  logic              jt_cfg_done = 1'b0;
  logic [31:0]       jt_cfg_rdata = '0;
  logic              uc_cfg_valid;
  logic              uc_cfg_write;
  logic [8:0]        uc_cfg_addr;
  logic [127:0]      uc_cfg_wdata;
  logic              uc_cfg_done = 1'b0;
  logic [127:0]      uc_cfg_rdata = '0;
  logic              reg_valid;
  logic              reg_write;
  logic [15:0]       reg_addr;
  logic [31:0]       reg_wdata;
  logic [31:0]       reg_rdata;
  logic              reg_err;

  cfg_bridge #(
    .DIR_BANKS (NB)
  ) u_bridge (
    .clk          (clk),
    .rst          (rst_centre),
    .core_ready   (core_ready),
    .cx_req       (cx_req),
    .cx_flush     (cx_flush),
    .cx_addr      (cx_addr),
    .cx_write     (cx_write),
    .cx_wdata     (cx_wdata),
    .cx_ack       (cx_ack),
    .cx_flush_ack (cx_flush_ack),
    .cx_rdata     (cx_rdata),
    .cx_err       (cx_err),
    .dq_valid     (dq_valid),
    .dq_data      (dq_data),
    .dq_ready     (dq_ready),
    .dq_grant     (dq_grant),
    .dr_valid     (dr_valid),
    .dr_data      (dr_data),
    .jt_cfg_valid (jt_cfg_valid),
    .jt_cfg_write (jt_cfg_write),
    .jt_cfg_addr  (jt_cfg_addr),
    .jt_cfg_wdata (jt_cfg_wdata),
    .jt_cfg_done  (jt_cfg_done),
    .jt_cfg_rdata (jt_cfg_rdata),
    .uc_cfg_valid (uc_cfg_valid),
    .uc_cfg_write (uc_cfg_write),
    .uc_cfg_addr  (uc_cfg_addr),
    .uc_cfg_wdata (uc_cfg_wdata),
    .uc_cfg_done  (uc_cfg_done),
    .uc_cfg_rdata (uc_cfg_rdata),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_err      (reg_err)
  );

  logic             ctx_idle = 1'b1;
  logic             dispatch_idle = 1'b0;
  logic             bad_msg = 1'b0;
  logic [NB-1:0]    unc_event = '0;
  logic [NB*9-1:0]  unc_where = '0;
  logic [NB*16-1:0] cnt_corr;
  logic [NB*16-1:0] cnt_unc;
  logic [NB-1:0]    cnt_clear;
  logic [9:0]       node_id;
  logic             dispatch_stop;

  for (genvar b = 0; b < NB; b++) begin : g_count
    assign cnt_corr[16*b +: 16] = 16'(16'h1100 + b);
    assign cnt_unc[16*b +: 16]  = 16'(16'h2200 + b);
  end

  cfg_regs #(
    .DIR_BANKS (NB)
  ) u_cfg (
    .clk           (clk),
    .rst           (rst_centre),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .core_ready    (core_ready),
    .ctx_idle      (ctx_idle),
    .dispatch_idle (dispatch_idle),
    .bad_msg       (bad_msg),
    .unc_event     (unc_event),
    .unc_where     (unc_where),
    .cnt_corr      (cnt_corr),
    .cnt_unc       (cnt_unc),
    .cnt_clear     (cnt_clear),
    .node_id       (node_id),
    .dispatch_stop (dispatch_stop)
  );

  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // A bench that hangs fails
  initial begin
    #400_000;
    $display("FAIL periph_cfg_tb: time-out");
    $fatal(1);
  end

  // -------------------------------------------------------------------------
  // Banks' walk
  // -------------------------------------------------------------------------

  int walk_count = 0;

  always @(posedge clk) begin
    if (rst_bank) begin
      walk_done  <= '0;
      walk_count <= 0;
    end else if (walk_count < 60) begin
      walk_count <= walk_count + 1;
    end else begin
      walk_done <= '1;
    end
  end

  // -------------------------------------------------------------------------
  // Jump table and microcode ports
  // -------------------------------------------------------------------------

  // Each port answers after a few cycles. hold_jump keeps a jump-table
  // access waiting, to hold a transfer across a reset.

  logic [31:0]  jump_mem [256];
  logic [127:0] ucode_mem [512];
  int           jump_writes = 0;
  int           jump_busy = 0;
  int           ucode_busy = 0;
  bit           hold_jump = 1'b0;

  always @(posedge clk) begin
    jt_cfg_done <= 1'b0;
    uc_cfg_done <= 1'b0;
    if (jt_cfg_valid === 1'b1 && !jt_cfg_done) begin
      jump_busy <= jump_busy + 1;
      if (jump_busy >= 3 && !hold_jump) begin
        jt_cfg_done  <= 1'b1;
        jt_cfg_rdata <= jump_mem[jt_cfg_addr];
        if (jt_cfg_write) begin
          jump_mem[jt_cfg_addr] <= jt_cfg_wdata;
          jump_writes <= jump_writes + 1;
        end
        jump_busy <= 0;
      end
    end
    if (uc_cfg_valid === 1'b1 && !uc_cfg_done) begin
      ucode_busy <= ucode_busy + 1;
      if (ucode_busy >= 2) begin
        uc_cfg_done  <= 1'b1;
        uc_cfg_rdata <= ucode_mem[uc_cfg_addr];
        if (uc_cfg_write) ucode_mem[uc_cfg_addr] <= uc_cfg_wdata;
        ucode_busy <= 0;
      end
    end
    if (jt_cfg_done && jt_cfg_valid === 1'b1) begin
      // valid falls in the cycle after done
    end
  end

  always @(posedge clk) begin
    if (!rst_centre && jt_cfg_done && $past(jt_cfg_done)) fail("two jump-table dones in a row");
  end

  // -------------------------------------------------------------------------
  // Configuration requester of the crossbar
  // -------------------------------------------------------------------------

  logic [63:0]  dir_mem [int];
  logic         hub_valid = 1'b0;
  logic [DREQ_W-1:0] hub_data;
  int           hub_wait = 0;
  int           return_in = -1;
  logic [63:0]  return_word;

  function automatic int entry_of(logic [DREQ_W-1:0] q);
    return {q[Q_LINE +: 4], q[Q_LINE + 4 +: 8], q[Q_WAY]};
  endfunction

  assign dq_ready = ~hub_valid | dq_grant;

  always @(posedge clk) begin
    dq_grant <= 1'b0;
    dr_valid <= 1'b0;
    if (return_in == 0) begin
      dr_valid <= 1'b1;
      dr_data  <= return_word;
    end
    if (return_in >= 0) return_in <= return_in - 1;
    if (hub_valid && !dq_grant) begin
      hub_wait <= hub_wait + 1;
      if (hub_wait >= 1) begin
        dq_grant <= 1'b1;
        if (hub_data[Q_LINE + 12 +: 14] != 0) fail("configuration line above the set and bank");
        if (hub_data[Q_OP +: 2] == DOP_RAW_WRITE) begin
          dir_mem[entry_of(hub_data)] = hub_data[Q_WDATA +: 64];
        end else if (hub_data[Q_OP +: 2] == DOP_RAW_READ) begin
          return_word <= dir_mem.exists(entry_of(hub_data)) ? dir_mem[entry_of(hub_data)] : 64'd0;
          return_in   <= 4;
        end else begin
          fail("configuration request is not a raw operation");
        end
      end
    end
    if (dq_valid && dq_ready) begin
      hub_valid <= 1'b1;
      hub_data  <= dq_data;
      hub_wait  <= 0;
    end else if (dq_grant) begin
      hub_valid <= 1'b0;
    end
  end

  // Hsiao check bits, computed here from the code's definition
  function automatic logic [7:0] check_of(logic [55:0] data);
    logic [7:0] check = '0;
    int         column = 0;
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3) begin
        if (data[column]) check ^= 8'(value);
        column++;
      end
    end
    return check;
  endfunction

  // -------------------------------------------------------------------------
  // AHB master
  // -------------------------------------------------------------------------

  bit ahb_error_cycles_ok = 1'b1;

  task automatic ahb(input logic [31:0] a, input bit w, input logic [31:0] wd, input logic [2:0] size,
                     output logic [31:0] rd, output bit err);
    int wait_cycles = 0;
    bit first_error = 1'b0;
    @(negedge hclk);
    hsel   = 1'b1;
    haddr  = a;
    htrans = 2'b10;
    hwrite = w;
    hsize  = size;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = 2'b00;
    hwdata = wd;
    err    = 1'b0;
    forever begin
      @(posedge hclk);
      if (hresp === 1'b1 && hreadyout === 1'b0) first_error = 1'b1;
      if (hreadyout === 1'b1) break;
      if (hreadyout !== 1'b0) fail("unknown hreadyout");
      wait_cycles++;
      if (wait_cycles > 2000) begin
        fail($sformatf("transfer to %h hangs", a));
        break;
      end
    end
    rd  = hrdata;
    err = hresp;
    if (err && !first_error) fail($sformatf("ERROR to %h without its first cycle", a));
  endtask

  task automatic expect_read(logic [31:0] a, logic [31:0] value, string what);
    logic [31:0] rd;
    bit          err;
    ahb(a, 1'b0, 32'd0, 3'd2, rd, err);
    if (err) fail($sformatf("%s: read of %h ended with ERROR", what, a));
    else if (rd !== value) fail($sformatf("%s: read %h from %h, expected %h", what, rd, a, value));
  endtask

  task automatic expect_write(logic [31:0] a, logic [31:0] value, string what);
    logic [31:0] rd;
    bit          err;
    ahb(a, 1'b1, value, 3'd2, rd, err);
    if (err) fail($sformatf("%s: write of %h ended with ERROR", what, a));
  endtask

  task automatic expect_error(logic [31:0] a, bit w, logic [2:0] size, string what);
    logic [31:0] rd;
    bit          err;
    ahb(a, w, 32'h0bad_0bad, size, rd, err);
    if (!err) fail($sformatf("%s: access to %h did not end with ERROR", what, a));
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  logic [31:0] rd;
  bit          err;
  int          writes_before;
  int          clears [NB];

  always @(posedge clk) begin
    for (int b = 0; b < NB; b++) if (cnt_clear[b] === 1'b1) clears[b]++;
  end

  // The slave's reset comes through two register stages, so hreadyout is
  // high from the third cycle with hresetn low
  int hreset_cycles = 0;

  always @(posedge hclk) begin
    hreset_cycles = hresetn ? 0 : hreset_cycles + 1;
    if (hreset_cycles > 3 && hreadyout !== 1'b1) fail("hreadyout low during the fabric reset");
  end

  initial begin
    repeat (4) @(negedge hclk);
    rst_n   = 1'b1;
    hresetn = 1'b1;

    // During the walk every access ends with ERROR
    repeat (3) @(negedge hclk);
    expect_error(32'h0004_0008, 1'b0, 3'd2, "walk");
    wait (core_ready);
    repeat (4) @(negedge hclk);

    // Registers
    expect_write(32'h0004_0008, 32'h0000_0235, "NODE_ID");
    expect_read (32'h0004_0008, 32'h0000_0235, "NODE_ID");
    if (node_id !== 10'h235) fail("node_id port");
    expect_write(32'h0004_0000, 32'h1, "CTRL");
    if (dispatch_stop !== 1'b1) fail("dispatch_stop port");
    expect_read (32'h0004_0000, 32'h1, "CTRL");
    expect_read (32'h0004_0004, 32'h3, "STATUS");
    expect_error(32'h0004_0004, 1'b1, 3'd2, "STATUS write");
    expect_error(32'h0004_0014, 1'b0, 3'd2, "hole");
    expect_error(32'h0006_0000, 1'b0, 3'd2, "unmapped window");
    expect_error(32'h0004_0008, 1'b0, 3'd1, "halfword");
    expect_error(32'h0004_0009, 1'b0, 3'd2, "unaligned");

    // Dropped messages and the error log
    repeat (5) begin
      @(negedge clk);
      bad_msg = 1'b1;
      @(negedge clk);
      bad_msg = 1'b0;
    end
    expect_read (32'h0004_0010, 32'd5, "BAD_MSG");
    expect_write(32'h0004_0010, 32'd0, "BAD_MSG clear");
    expect_read (32'h0004_0010, 32'd0, "BAD_MSG");
    expect_read (32'h0004_000C, 32'd0, "ERR_LOG");
    @(negedge clk);
    unc_event[7]       = 1'b1;
    unc_where[63 +: 9] = 9'h15b;
    @(negedge clk);
    unc_event = '0;
    expect_read (32'h0004_000C, {1'b1, 18'd0, 4'd7, 9'h15b}, "ERR_LOG");
    expect_error(32'h0004_000C, 1'b1, 3'd2, "ERR_LOG write");

    // Bank counters
    expect_read (32'h0005_0000 + 8 * 3, 32'h1103, "corrected count");
    expect_read (32'h0005_0004 + 8 * 11, 32'h220b, "uncorrectable count");
    expect_error(32'h0005_0000 + 8 * 12, 1'b0, 3'd2, "counter above the banks");
    expect_write(32'h0005_0004 + 8 * 5, 32'd0, "counter clear");
    if (clears[5] != 1) fail("counter write gave no clear pulse");

    // Jump table
    expect_write(32'h0000_0000 + 4 * 17, 32'h0000_0a5c, "jump entry");
    expect_write(32'h0000_0000 + 4 * 255, 32'h0000_0123, "jump entry");
    expect_read (32'h0000_0000 + 4 * 17, 32'h0000_0a5c, "jump entry");
    expect_read (32'h0000_0000 + 4 * 255, 32'h0000_0123, "jump entry");
    expect_error(32'h0000_0400, 1'b0, 3'd2, "beyond the jump table");

    // Microcode: three staged words, the fourth writes the bundle
    ucode_mem[300] = {4{32'hffff_ffff}};
    expect_write(32'h0001_0000 + 16 * 300 + 0, 32'h1111_0000, "bundle word 0");
    expect_write(32'h0001_0000 + 16 * 300 + 4, 32'h2222_0001, "bundle word 1");
    expect_write(32'h0001_0000 + 16 * 300 + 8, 32'h3333_0002, "bundle word 2");
    expect_read (32'h0001_0000 + 16 * 300 + 4, 32'hffff_ffff, "stored word before the bundle write");
    expect_write(32'h0001_0000 + 16 * 300 + 12, 32'h4444_0003, "bundle word 3");
    if (ucode_mem[300] !== {32'h4444_0003, 32'h3333_0002, 32'h2222_0001, 32'h1111_0000}) fail("bundle not written whole");
    expect_read (32'h0001_0000 + 16 * 300 + 8, 32'h3333_0002, "bundle word 2");
    expect_read (32'h0001_0000 + 16 * 300 + 12, 32'h4444_0003, "bundle word 3");

    // Directory: raw words, {bank, set, way} = {9, 0x4e, 1}
    expect_write(32'h0002_0000 + 8 * {4'd9, 8'h4e, 1'b1} + 0, 32'hcafe_f00d, "raw word 0");
    expect_write(32'h0002_0000 + 8 * {4'd9, 8'h4e, 1'b1} + 4, 32'h0123_4567, "raw word 1");
    if (dir_mem[{4'd9, 8'h4e, 1'b1}] !== 64'h0123_4567_cafe_f00d) fail("raw write not stored unchanged");
    expect_read (32'h0002_0000 + 8 * {4'd9, 8'h4e, 1'b1} + 0, 32'hcafe_f00d, "raw word 0");
    expect_read (32'h0002_0000 + 8 * {4'd9, 8'h4e, 1'b1} + 4, 32'h0123_4567, "raw word 1");
    expect_error(32'h0002_0000 + 8 * {4'd12, 8'h00, 1'b0}, 1'b0, 3'd2, "raw bank above DIR_BANKS");

    // Directory: entry writes carry fresh check bits
    begin
      logic [55:0] entry;
      logic [63:0] stored;
      int          e;
      e     = {4'd2, 8'hc3, 1'b0};
      entry = 56'h9a_bcde_f012_3456;
      expect_write(32'h0003_0000 + 8 * e + 0, entry[31:0], "entry word 0");
      expect_write(32'h0003_0000 + 8 * e + 4, {8'h00, entry[55:32]}, "entry word 1");
      stored = dir_mem[e];
      if (stored !== {check_of(entry), entry}) fail($sformatf("entry stored as %h", stored));
      expect_read(32'h0003_0000 + 8 * e + 0, entry[31:0], "clean entry word 0");
      expect_read(32'h0003_0000 + 8 * e + 4, {8'h00, entry[55:32]}, "clean entry word 1");

      // One flipped data bit is corrected and flagged
      dir_mem[e] = stored ^ (64'd1 << 37);
      expect_read(32'h0003_0000 + 8 * e + 0, entry[31:0], "corrected word 0");
      expect_read(32'h0003_0000 + 8 * e + 4, {8'h01, entry[55:32]}, "corrected word 1");

      // Two flipped bits are flagged uncorrectable
      dir_mem[e] = stored ^ (64'd1 << 3) ^ (64'd1 << 50);
      expect_read(32'h0003_0000 + 8 * e + 4, {8'h02, dir_mem[e][55:32]}, "uncorrectable word 1");
    end

    // -----------------------------------------------------------------------
    // Core reset during a held transfer
    // -----------------------------------------------------------------------

    hold_jump = 1'b1;
    writes_before = jump_writes;
    fork
      begin
        ahb(32'h0000_0000 + 4 * 40, 1'b1, 32'h0000_0777, 3'd2, rd, err);
        if (!err) fail("transfer held across a core reset did not end with ERROR");

        // A transfer while the core is in reset
        expect_error(32'h0004_0008, 1'b0, 3'd2, "transfer during the core reset");
      end
      begin
        repeat (30) @(negedge clk);
        rst_n = 1'b0;
        repeat (60) @(negedge clk);
        hold_jump = 1'b0;
        rst_n = 1'b1;
      end
    join

    // A transfer in the first fabric cycle after the core reset ends: the
    // walk is running, so it ends with ERROR, and the old write never lands
    expect_error(32'h0004_0008, 1'b0, 3'd2, "first transfer after the core reset");
    wait (core_ready);
    repeat (20) @(negedge hclk);
    if (jump_writes != writes_before) fail("the held write reached the jump table after the core reset");
    expect_read (32'h0004_0008, 32'h0000_0000, "NODE_ID after the core reset");
    expect_read (32'h0000_0000 + 4 * 17, 32'h0000_0a5c, "jump entry after the core reset");

    // A core reset of two cycles leaves the request high across the
    // bridge's reset. The bridge must not take it again afterwards.
    hold_jump = 1'b1;
    writes_before = jump_writes;
    fork
      begin
        ahb(32'h0000_0000 + 4 * 42, 1'b1, 32'h0000_0999, 3'd2, rd, err);
        if (!err) fail("transfer held across a short core reset did not end with ERROR");
      end
      begin
        wait (jt_cfg_valid === 1'b1);
        repeat (5) @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        hold_jump = 1'b0;
        if (cx_req !== 1'b1) fail("request already low after the short core reset");

        // Until the old request falls the bridge must stay idle
        wait (rst_centre === 1'b0);
        while (cx_req === 1'b1) begin
          @(negedge clk);
          if ({cx_ack, jt_cfg_valid, uc_cfg_valid, reg_valid, dq_valid} !== 5'd0) begin
            fail("the bridge took a request left high across its reset");
            break;
          end
        end
      end
    join
    wait (core_ready);
    repeat (20) @(negedge hclk);
    if (jump_writes != writes_before) fail("the bridge took a request left high across its reset");
    if (jump_mem[42] === 32'h0000_0999) fail("held write replayed after the short core reset");

    // -----------------------------------------------------------------------
    // Fabric reset during a transfer
    // -----------------------------------------------------------------------

    expect_write(32'h0004_0008, 32'h0000_0199, "NODE_ID");
    hold_jump = 1'b1;
    writes_before = jump_writes;
    fork
      begin
        // The master is reset too and abandons the transfer
        ahb(32'h0000_0000 + 4 * 41, 1'b1, 32'h0000_0888, 3'd2, rd, err);
      end
      begin
        repeat (12) @(negedge hclk);
        hresetn = 1'b0;
      end
    join_any
    wait (hresetn == 1'b0);
    disable fork;
    hsel   = 1'b0;
    htrans = 2'b00;
    repeat (3) @(negedge hclk);
    if (hreadyout !== 1'b1) fail("hreadyout low in the fabric reset");

    // The first transfer after the fabric reset starts in its first cycle
    // and waits for the flush, which waits for the old write to finish
    fork
      begin
        @(negedge hclk);
        hresetn = 1'b1;
        hsel    = 1'b1;
        haddr   = 32'h0004_0008;
        htrans  = 2'b10;
        hwrite  = 1'b0;
        hsize   = 3'd2;
        @(posedge hclk);
        if (hreadyout !== 1'b1) fail("address phase in the first cycle not taken");
        @(negedge hclk);
        hsel   = 1'b0;
        htrans = 2'b00;
        forever begin
          @(posedge hclk);
          if (hreadyout === 1'b1) break;
        end
        if (hresp !== 1'b0) fail("first transfer after the fabric reset ended with ERROR");
        if (hrdata !== 32'h0000_0199) fail($sformatf("first transfer after the fabric reset read %h", hrdata));
        if (jump_writes != writes_before + 1) fail("the old write did not finish before the new transfer");
      end
      begin
        repeat (60) @(negedge clk);
        if (cx_flush_ack !== 1'b0) fail("flush acknowledged while the old access runs");
        hold_jump = 1'b0;
      end
    join
    if (jump_mem[41] !== 32'h0000_0888) fail("old write lost");
    expect_read (32'h0000_0000 + 4 * 41, 32'h0000_0888, "old write after the flush");
    expect_write(32'h0004_0008, 32'h0000_0044, "NODE_ID after the fabric reset");
    expect_read (32'h0004_0008, 32'h0000_0044, "NODE_ID after the fabric reset");

    // A fabric reset with nothing outstanding, then a transfer at once
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (3) @(negedge hclk);
    hresetn = 1'b1;
    expect_read (32'h0004_0008, 32'h0000_0044, "first transfer after a quiet fabric reset");

    if (errors == 0) begin
      $display("PASS periph_cfg_tb");
    end else begin
      $display("FAIL periph_cfg_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
