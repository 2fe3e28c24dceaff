// ---------------------------------------------------------------------------
// issue_ctx_tb.sv  Unit testbench of the context file
// ---------------------------------------------------------------------------

module issue_ctx_tb;
  import dnc_pkg::*;

  logic clk = 1'b0;
  int   errors = 0;
  int   checks = 0;

  always #5 clk = ~clk;

  // Deterministic stimulus, one draw a statement
  logic [63:0] seed = 64'h9E3779B97F4A7C15;

  function automatic logic [63:0] random64();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 7);
    seed = seed ^ (seed << 17);
    return seed;
  endfunction

  function automatic int below(input int n);
    return int'(random64() % 64'(n));
  endfunction

  // =========================================================================
  // Unit under test
  // =========================================================================

  logic                fill_valid = 1'b0;
  logic [2:0]          fill_ctx   = '0;
  logic [127:0]        fill_hdr   = '0;
  logic [63:0]         fill_r0    = '0;
  logic [6:0]          fill_core  = '0;
  logic [31:0]         fill_smask = '0;
  logic [5:0]          fill_buf   = '0;
  logic                fill_buf_valid = 1'b0;
  logic [2:0]          rd_ctx = '0;
  logic [255:0]        rd_regs;
  logic [127:0]        rd_hdr;
  logic [63:0]         rd_cx;
  logic [3:0]          wr_valid = '0;
  logic [11:0]         wr_ctx   = '0;
  logic [7:0]          wr_rd    = '0;
  logic [255:0]        wr_data  = '0;
  logic [8*LINE_W-1:0] ctx_lines;

  context_file u_ctx (
    .clk            (clk),
    .rst            (1'b0),
    .fill_valid     (fill_valid),
    .fill_ctx       (fill_ctx),
    .fill_hdr       (fill_hdr),
    .fill_r0        (fill_r0),
    .fill_core      (fill_core),
    .fill_smask     (fill_smask),
    .fill_buf       (fill_buf),
    .fill_buf_valid (fill_buf_valid),
    .rd_ctx         (rd_ctx),
    .rd_regs        (rd_regs),
    .rd_hdr         (rd_hdr),
    .rd_cx          (rd_cx),
    .wr_valid       (wr_valid),
    .wr_ctx         (wr_ctx),
    .wr_rd          (wr_rd),
    .wr_data        (wr_data),
    .ctx_lines      (ctx_lines)
  );

  // =========================================================================
  // Model
  // =========================================================================

  logic [63:0]  model_regs [8][4];
  logic [127:0] model_hdr  [8];
  logic [63:0]  model_cx   [8];

  task automatic expect_equal(input string what, input logic [255:0] seen, input logic [255:0] wanted);
    checks++;
    if (seen !== wanted) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL %s: seen %h, wanted %h", what, seen, wanted);
      end
    end
  endtask

  // Every context through the read port, and every line field
  task automatic check_all();
    for (int c = 0; c < 8; c++) begin
      rd_ctx = 3'(c);
      #1;
      expect_equal($sformatf("context %0d registers", c), rd_regs,
                   {model_regs[c][3], model_regs[c][2], model_regs[c][1], model_regs[c][0]});
      expect_equal($sformatf("context %0d header", c), 256'(rd_hdr), 256'(model_hdr[c]));
      expect_equal($sformatf("context %0d CX", c), 256'(rd_cx), 256'(model_cx[c]));
      expect_equal($sformatf("context %0d line", c), 256'(ctx_lines[LINE_W*c +: LINE_W]),
                   256'(model_hdr[c][H_LINE +: LINE_W]));
    end
  endtask

  // One cycle of random writes; the lowest port wins a register
  task automatic write_cycle();
    logic [63:0] data [4];
    logic [2:0]  ctx  [4];
    logic [1:0]  rd   [4];
    logic [3:0]  valid;
    @(negedge clk);
    for (int p = 0; p < 4; p++) begin
      data[p]  = random64();
      ctx[p]   = 3'(below(3));
      rd[p]    = 2'(below(4));
      valid[p] = below(3) != 0;
      wr_data[64*p +: 64] = data[p];
      wr_ctx[3*p +: 3]    = ctx[p];
      wr_rd[2*p +: 2]     = rd[p];
    end
    wr_valid = valid;
    for (int p = 3; p >= 0; p--) begin
      if (valid[p]) begin
        model_regs[ctx[p]][rd[p]] = data[p];
      end
    end
    @(negedge clk);
    wr_valid = '0;
  endtask

  task automatic fill(input int c);
    logic [63:0] cx;
    @(negedge clk);
    fill_valid     = 1'b1;
    fill_ctx       = 3'(c);
    fill_hdr[63:0]   = random64();
    fill_hdr[127:64] = random64();
    fill_r0        = random64();
    fill_core      = 7'(below(128));
    fill_smask     = 32'(random64());
    fill_buf       = 6'(below(64));
    fill_buf_valid = below(2) == 1;
    cx = {17'd0, fill_buf_valid, fill_buf, 1'b0, fill_core, fill_smask};
    model_regs[c][0] = fill_r0;
    model_regs[c][1] = '0;
    model_regs[c][2] = '0;
    model_regs[c][3] = '0;
    model_hdr[c]     = fill_hdr;
    model_cx[c]      = cx;
    @(negedge clk);
    fill_valid = 1'b0;
  endtask

  initial begin
    for (int c = 0; c < 8; c++) begin
      fill(c);
    end
    check_all();
    for (int k = 0; k < 400; k++) begin
      write_cycle();
      if (k % 50 == 0) begin
        fill(below(8));
      end
      check_all();
    end
    if (errors == 0) begin
      $display("PASS issue_ctx_tb: %0d checks", checks);
    end else begin
      $display("FAIL issue_ctx_tb: %0d errors in %0d checks", errors, checks);
      $error("issue_ctx_tb failed");
    end
    $finish;
  end

endmodule
