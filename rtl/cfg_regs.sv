// ---------------------------------------------------------------------------
// cfg_regs.sv  Control, status and error registers
// ---------------------------------------------------------------------------

module cfg_regs #(
  parameter int DIR_BANKS = 16
) (
  input  logic                    clk,
  input  logic                    rst,
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_on UNUSEDSIGNAL */

  // Register port
  input  logic                    reg_valid,
  input  logic                    reg_write,
  input  logic [15:0]             reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]             reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]             reg_rdata,
  output logic                    reg_err,

  // Status
  input  logic                    core_ready,
  input  logic                    ctx_idle,
  input  logic                    dispatch_idle,

  // Events and counters
  input  logic                    bad_msg,
  input  logic [DIR_BANKS-1:0]    unc_event,
  input  logic [DIR_BANKS*9-1:0]  unc_where,
  input  logic [DIR_BANKS*16-1:0] cnt_corr,
  input  logic [DIR_BANKS*16-1:0] cnt_unc,
  output logic [DIR_BANKS-1:0]    cnt_clear,

  // Control
  output logic [9:0]              node_id,
  output logic                    dispatch_stop
);

  // Control window offsets
  localparam logic [14:0] A_CTRL    = 15'h0000;
  localparam logic [14:0] A_STATUS  = 15'h0004;
  localparam logic [14:0] A_NODE_ID = 15'h0008;
  localparam logic [14:0] A_ERR_LOG = 15'h000C;
  localparam logic [14:0] A_BAD_MSG = 15'h0010;

  // -------------------------------------------------------------------------
  // Decode
  // -------------------------------------------------------------------------

  // reg_addr[15] selects the counter window. A counter offset is 8b for
  // the corrected count of bank b and 8b + 4 for the uncorrectable one.
  // The bridge holds the address and the write flag from the cycle before
  // reg_valid, so the decode is registered and the answer in the cycle of
  // reg_valid comes from flops.

  logic        counters;
  logic [14:0] offset;
  logic        is_ctrl;
  logic        is_status;
  logic        is_node_id;
  logic        is_err_log;
  logic        is_bad_msg;
  logic        is_counter;
  logic        read_only;
  logic        writes;
  logic [5:0]  pick_q;
  logic [3:0]  bank_q;
  logic        unc_count_q;
  logic        err_q;

  assign counters = reg_addr[15];
  assign offset   = reg_addr[14:0];

  assign is_ctrl    = ~counters & (offset == A_CTRL);
  assign is_status  = ~counters & (offset == A_STATUS);
  assign is_node_id = ~counters & (offset == A_NODE_ID);
  assign is_err_log = ~counters & (offset == A_ERR_LOG);
  assign is_bad_msg = ~counters & (offset == A_BAD_MSG);
  assign is_counter = counters & (offset[14:7] == 8'd0) & (offset[1:0] == 2'd0) & (5'(offset[6:3]) < 5'(DIR_BANKS));
  assign read_only  = is_status | is_err_log;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_q      <= '0;
      bank_q      <= '0;
      unc_count_q <= 1'b0;
      err_q       <= 1'b1;
    end else begin
      pick_q      <= {is_counter, is_bad_msg, is_err_log, is_node_id, is_status, is_ctrl};
      bank_q      <= offset[6:3];
      unc_count_q <= offset[2];
      err_q       <= ~(is_ctrl | is_status | is_node_id | is_err_log | is_bad_msg | is_counter) | (reg_write & read_only);
    end
  end

  assign reg_err = err_q;
  assign writes  = reg_valid & reg_write & ~err_q;

  a_held_address : assert property (@(posedge clk) disable iff (rst !== 1'b0) reg_valid |-> ($stable(reg_addr) & $stable(reg_write)));

  // -------------------------------------------------------------------------
  // Control and node registers
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      dispatch_stop <= 1'b0;
      node_id       <= '0;
    end else begin
      if (writes & pick_q[0]) begin
        dispatch_stop <= reg_wdata[0];
      end
      if (writes & pick_q[2]) begin
        node_id <= reg_wdata[9:0];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Error log
  // -------------------------------------------------------------------------

  // Where two banks report in one cycle the higher bank is logged. Each
  // bank is picked when no higher one reports, so the search is a tree.
  logic                 err_valid_q;
  logic [3:0]           err_bank_q;
  logic [8:0]           err_where_q;
  logic                 unc_any;
  logic [DIR_BANKS-1:0] unc_pick;
  logic [3:0]           unc_bank;
  logic [8:0]           unc_at;

  for (genvar b = 0; b < DIR_BANKS; b++) begin : g_pick
    if (b == DIR_BANKS - 1) begin : g_top
      assign unc_pick[b] = unc_event[b];
    end else begin : g_lower
      assign unc_pick[b] = unc_event[b] & ~|unc_event[DIR_BANKS-1:b+1];
    end
  end

  always_comb begin
    unc_bank = '0;
    unc_at   = '0;
    for (int b = 0; b < DIR_BANKS; b++) begin
      unc_bank = unc_bank | ({4{unc_pick[b]}} & 4'(b));
      unc_at   = unc_at   | ({9{unc_pick[b]}} & unc_where[9*b +: 9]);
    end
  end

  assign unc_any = |unc_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid_q <= 1'b0;
      err_bank_q  <= '0;
      err_where_q <= '0;
    end else if (unc_any) begin
      err_valid_q <= 1'b1;
      err_bank_q  <= unc_bank;
      err_where_q <= unc_at;
    end
  end

  // -------------------------------------------------------------------------
  // Dropped messages
  // -------------------------------------------------------------------------

  // A write clears the count, and a drop in the same cycle is kept
  logic [15:0] bad_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bad_count_q <= '0;
    end else if (writes & pick_q[4]) begin
      bad_count_q <= {15'd0, bad_msg};
    end else if (bad_msg & ~&bad_count_q) begin
      bad_count_q <= bad_count_q + 16'd1;
    end
  end

  // -------------------------------------------------------------------------
  // Bank counters
  // -------------------------------------------------------------------------

  // The bank clears both of its counters on cnt_clear
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_clear <= '0;
    end else begin
      for (int b = 0; b < DIR_BANKS; b++) begin
        cnt_clear[b] <= writes & pick_q[5] & (bank_q == 4'(b));
      end
    end
  end

  // -------------------------------------------------------------------------
  // Read data
  // -------------------------------------------------------------------------

  logic [15:0] count;

  always_comb begin
    count = '0;
    for (int b = 0; b < DIR_BANKS; b++) begin
      if (bank_q == 4'(b)) begin
        count = unc_count_q ? cnt_unc[16*b +: 16] : cnt_corr[16*b +: 16];
      end
    end
  end

  always_comb begin
    reg_rdata = '0;
    if (pick_q[0]) begin
      reg_rdata[0] = dispatch_stop;
    end
    if (pick_q[1]) begin
      reg_rdata[2:0] = {dispatch_idle, ctx_idle, core_ready};
    end
    if (pick_q[2]) begin
      reg_rdata[9:0] = node_id;
    end
    if (pick_q[3]) begin
      reg_rdata = {err_valid_q, 18'd0, err_bank_q, err_where_q};
    end
    if (pick_q[4]) begin
      reg_rdata[15:0] = bad_count_q;
    end
    if (pick_q[5]) begin
      reg_rdata[15:0] = count;
    end
  end

endmodule
