// ---------------------------------------------------------------------------
// gaida_dnc.sv  Gaida-DNC coherence directory home node, top level
// ---------------------------------------------------------------------------

module gaida_dnc
  import dnc_pkg::*;
#(
  parameter int DIR_BANKS = 8
) (
  // Clocks and resets
  input  logic           clk,
  input  logic           rst_n,
  input  logic           hclk,
  input  logic           hresetn,

  // Mesh receive
  input  logic           mesh_rx_hdr_valid,
  input  logic [127:0]   mesh_rx_hdr,
  output logic [1:0]     mesh_rx_hdr_credit,
  input  logic           mesh_rx_dat_valid,
  input  logic [255:0]   mesh_rx_dat,
  output logic           mesh_rx_dat_credit,

  // Mesh transmit
  output logic           mesh_tx_hdr_valid,
  output logic [127:0]   mesh_tx_hdr,
  input  logic [1:0]     mesh_tx_hdr_credit,
  output logic           mesh_tx_dat_valid,
  output logic [255:0]   mesh_tx_dat,
  input  logic           mesh_tx_dat_credit,

  // Memory controller
  output logic           mc_cmd_valid,
  input  logic           mc_cmd_ready,
  output logic [63:0]    mc_cmd,
  input  logic           mc_rd_valid,
  output logic           mc_rd_ready,
  input  logic [255:0]   mc_rd_data,
  output logic           mc_wr_valid,
  input  logic           mc_wr_ready,
  output logic [255:0]   mc_wr_data,

  // AHB-Lite slave
  input  logic           ahb_hsel,
  input  logic [31:0]    ahb_haddr,
  input  logic [1:0]     ahb_htrans,
  input  logic           ahb_hwrite,
  input  logic [2:0]     ahb_hsize,
  input  logic [2:0]     ahb_hburst,
  input  logic [3:0]     ahb_hprot,
  input  logic           ahb_hmastlock,
  input  logic           ahb_hready,
  input  logic [31:0]    ahb_hwdata,
  output logic [31:0]    ahb_hrdata,
  output logic           ahb_hreadyout,
  output logic           ahb_hresp,

  // Scan
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic           scan_en,
  input  logic [15:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]    scan_out
);

  localparam int NB = DIR_BANKS;

  // Scan is added after synthesis: the flop swap, the chains by placement
  // and the clock gates' test enables all take these ports.
  assign scan_out = 16'h0000;

  // -------------------------------------------------------------------------
  // Reset tree
  // -------------------------------------------------------------------------

  logic          rst_north;
  logic          rst_centre;
  logic          rst_bank;
  logic          rst_south;
  logic          rst_fabric;
  logic          core_ready;
  logic [NB-1:0] walk_done;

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

  // -------------------------------------------------------------------------
  // Internal nets
  // -------------------------------------------------------------------------

  // Receive queue heads
  logic [1:0]       rxq_valid;
  logic [255:0]     rxq_hdr;
  logic [11:0]      rxq_buf;
  logic [1:0]       rxq_has_buf;
  logic [1:0]       rxq_pop;

  // Line buffer allocation and release
  logic             alloc_rx_valid;
  logic             alloc_rx_ok;
  logic [5:0]       alloc_rx_buf;
  logic             alloc_req_valid;
  logic             alloc_req_ok;
  logic [5:0]       alloc_req_buf;
  logic             rel_ctx_valid;
  logic [5:0]       rel_ctx_buf;
  logic             rel_drop_valid;
  logic [5:0]       rel_drop_buf;

  // Line buffer reader claims and completions
  logic             claim_msg_valid;
  logic [5:0]       claim_msg_buf;
  logic             claim_mem_valid;
  logic [5:0]       claim_mem_buf;
  logic             done_tx_valid;
  logic [5:0]       done_tx_buf;
  logic             done_mc_valid;
  logic [5:0]       done_mc_buf;

  // Line buffer data ports
  logic             rxw_valid;
  logic [5:0]       rxw_buf;
  logic             rxw_half;
  logic [255:0]     rxw_data;
  logic             rxw_ready;
  logic             mcw_valid;
  logic [5:0]       mcw_buf;
  logic             mcw_half;
  logic [255:0]     mcw_data;
  logic             mcw_ready;
  logic             txr_valid;
  logic [5:0]       txr_buf;
  logic             txr_half;
  logic             txr_ready;
  logic [255:0]     txr_data;
  logic             mcr_valid;
  logic [5:0]       mcr_buf;
  logic             mcr_half;
  logic             mcr_ready;
  logic [255:0]     mcr_data;

  // Context fill and completion
  logic             fill_valid;
  logic [2:0]       fill_ctx;
  logic [8:0]       fill_pc;
  logic [127:0]     fill_hdr;
  logic [63:0]      fill_r0;
  logic [6:0]       fill_core;
  logic [31:0]      fill_smask;
  logic [5:0]       fill_buf;
  logic             fill_buf_valid;
  logic [7:0]       ctx_done;
  logic [7:0]       ctx_written;
  logic             ctx_idle;
  logic [8*LINE_W-1:0] ctx_lines;

  // Context file access
  logic [2:0]       cf_rd_ctx;
  logic [255:0]     cf_rd_regs;
  logic [127:0]     cf_rd_hdr;
  logic [63:0]      cf_rd_cx;
  logic [3:0]       cf_wr_valid;
  logic [11:0]      cf_wr_ctx;
  logic [7:0]       cf_wr_rd;
  logic [255:0]     cf_wr_data;

  // Directory requesters (slot 0, slot 1, prefetch, configuration)
  logic [3:0]          dq_valid;
  logic [4*DREQ_W-1:0] dq_data;
  logic [3:0]          dq_ready;
  logic [3:0]          dq_grant;
  logic [3:0]          dr_valid;
  logic [255:0]        dr_data;

  // Bank side of the crossbar
  logic [NB-1:0]        bq_valid;
  logic [NB*DREQ_W-1:0] bq_data;
  logic [NB-1:0]        b_nearly_full;
  logic [NB*64-1:0]     b_ret_data;
  logic [NB-1:0]        b_ret_valid;

  // Handler operations to send
  logic             op_msg_valid;
  logic             op_mem_valid;
  logic             op_mem_write;
  logic [2:0]       op_ctx;
  logic [127:0]     op_hdr;
  logic [5:0]       op_buf;
  logic [6:0]       op_msg_func;
  logic [7:0]       op_msg_type;
  logic [25:0]      op_msg_fa;
  logic [25:0]      op_msg_fb;
  logic [6:0]       op_mem_func;
  logic [7:0]       op_mem_type;
  logic [25:0]      op_mem_fa;
  logic [25:0]      op_mem_fb;
  logic [1:0]       op_msg_room;
  logic             op_mem_room;

  // Send to mesh transmit and memory controller interface
  logic             tx_push_valid;
  logic [127:0]     tx_push_hdr;
  logic             tx_push_data;
  logic [5:0]       tx_push_buf;
  logic [1:0]       tx_room;
  logic             mc_push_valid;
  logic             mc_push_write;
  logic [25:0]      mc_push_line;
  logic [5:0]       mc_push_buf;
  logic             mc_push_reply;
  logic [127:0]     mc_push_hdr;
  logic             mc_room;

  // Parked replies released by the memory controller interface
  logic             park_valid;
  logic [127:0]     park_hdr;
  logic [5:0]       park_buf;
  logic             park_ready;

  // Configuration
  logic             cx_req;
  logic             cx_flush;
  logic [31:0]      cx_addr;
  logic             cx_write;
  logic [31:0]      cx_wdata;
  logic             cx_ack;
  logic             cx_flush_ack;
  logic [31:0]      cx_rdata;
  logic             cx_err;

  logic             jt_cfg_valid;
  logic             jt_cfg_write;
  logic [7:0]       jt_cfg_addr;
  logic [31:0]      jt_cfg_wdata;
  logic             jt_cfg_done;
  logic [31:0]      jt_cfg_rdata;

  logic             uc_cfg_valid;
  logic             uc_cfg_write;
  logic [8:0]       uc_cfg_addr;
  logic [127:0]     uc_cfg_wdata;
  logic             uc_cfg_done;
  logic [127:0]     uc_cfg_rdata;

  logic             reg_valid;
  logic             reg_write;
  logic [15:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic [31:0]      reg_rdata;
  logic             reg_err;

  logic [9:0]       node_id;
  logic             dispatch_stop;
  logic             dispatch_idle;
  logic             bad_msg;
  logic [NB-1:0]    unc_event;
  logic [NB*9-1:0]  unc_where;
  logic [NB*16-1:0] cnt_corr;
  logic [NB*16-1:0] cnt_unc;
  logic [NB-1:0]    cnt_clear;

  // -------------------------------------------------------------------------
  // North band
  // -------------------------------------------------------------------------

  mesh_rx u_mesh_rx (
    .clk                (clk),
    .rst                (rst_north),
    .core_ready         (core_ready),
    .mesh_rx_hdr_valid  (mesh_rx_hdr_valid),
    .mesh_rx_hdr        (mesh_rx_hdr),
    .mesh_rx_hdr_credit (mesh_rx_hdr_credit),
    .mesh_rx_dat_valid  (mesh_rx_dat_valid),
    .mesh_rx_dat        (mesh_rx_dat),
    .mesh_rx_dat_credit (mesh_rx_dat_credit),
    .rxq_valid          (rxq_valid),
    .rxq_hdr            (rxq_hdr),
    .rxq_buf            (rxq_buf),
    .rxq_has_buf        (rxq_has_buf),
    .rxq_pop            (rxq_pop),
    .alloc_valid        (alloc_rx_valid),
    .alloc_ok           (alloc_rx_ok),
    .alloc_buf          (alloc_rx_buf),
    .wr_valid           (rxw_valid),
    .wr_buf             (rxw_buf),
    .wr_half            (rxw_half),
    .wr_data            (rxw_data),
    .wr_ready           (rxw_ready)
  );

  mesh_tx u_mesh_tx (
    .clk                (clk),
    .rst                (rst_north),
    .mesh_tx_hdr_valid  (mesh_tx_hdr_valid),
    .mesh_tx_hdr        (mesh_tx_hdr),
    .mesh_tx_hdr_credit (mesh_tx_hdr_credit),
    .mesh_tx_dat_valid  (mesh_tx_dat_valid),
    .mesh_tx_dat        (mesh_tx_dat),
    .mesh_tx_dat_credit (mesh_tx_dat_credit),
    .push_valid         (tx_push_valid),
    .push_hdr           (tx_push_hdr),
    .push_data          (tx_push_data),
    .push_buf           (tx_push_buf),
    .room               (tx_room),
    .park_valid         (park_valid),
    .park_hdr           (park_hdr),
    .park_buf           (park_buf),
    .park_ready         (park_ready),
    .rd_valid           (txr_valid),
    .rd_buf             (txr_buf),
    .rd_half            (txr_half),
    .rd_ready           (txr_ready),
    .rd_data            (txr_data),
    .done_valid         (done_tx_valid),
    .done_buf           (done_tx_buf)
  );

  dispatch #(
    .DIR_BANKS (NB)
  ) u_dispatch (
    .clk            (clk),
    .rst            (rst_north),
    .core_ready     (core_ready),
    .stop           (dispatch_stop),
    .idle           (dispatch_idle),
    .bad_msg        (bad_msg),
    .rxq_valid      (rxq_valid),
    .rxq_hdr        (rxq_hdr),
    .rxq_buf        (rxq_buf),
    .rxq_has_buf    (rxq_has_buf),
    .rxq_pop        (rxq_pop),
    .alloc_valid    (alloc_req_valid),
    .alloc_ok       (alloc_req_ok),
    .alloc_buf      (alloc_req_buf),
    .rel_valid      (rel_drop_valid),
    .rel_buf        (rel_drop_buf),
    .pf_valid       (dq_valid[RQ_PREFETCH]),
    .pf_data        (dq_data[RQ_PREFETCH*DREQ_W +: DREQ_W]),
    .pf_ready       (dq_ready[RQ_PREFETCH]),
    .pf_grant       (dq_grant[RQ_PREFETCH]),
    .pf_ret_valid   (dr_valid[RQ_PREFETCH]),
    .pf_ret_data    (dr_data[RQ_PREFETCH*64 +: 64]),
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
  // Centre stripe
  // -------------------------------------------------------------------------

  issue u_issue (
    .clk            (clk),
    .rst            (rst_centre),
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
    .dq_valid       (dq_valid[1:0]),
    .dq_data        (dq_data[2*DREQ_W-1:0]),
    .dq_ready       (dq_ready[1:0]),
    .dq_grant       (dq_grant[1:0]),
    .dr_valid       (dr_valid[1:0]),
    .dr_data        (dr_data[127:0]),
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
    .rel_valid      (rel_ctx_valid),
    .rel_buf        (rel_ctx_buf),
    .uc_cfg_valid   (uc_cfg_valid),
    .uc_cfg_write   (uc_cfg_write),
    .uc_cfg_addr    (uc_cfg_addr),
    .uc_cfg_wdata   (uc_cfg_wdata),
    .uc_cfg_done    (uc_cfg_done),
    .uc_cfg_rdata   (uc_cfg_rdata)
  );

  context_file u_ctx (
    .clk            (clk),
    .rst            (rst_centre),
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

  send u_send (
    .clk            (clk),
    .rst            (rst_centre),
    .node_id        (node_id),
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
    .tx_push_valid  (tx_push_valid),
    .tx_push_hdr    (tx_push_hdr),
    .tx_push_data   (tx_push_data),
    .tx_push_buf    (tx_push_buf),
    .tx_room        (tx_room),
    .mc_push_valid  (mc_push_valid),
    .mc_push_write  (mc_push_write),
    .mc_push_line   (mc_push_line),
    .mc_push_buf    (mc_push_buf),
    .mc_push_reply  (mc_push_reply),
    .mc_push_hdr    (mc_push_hdr),
    .mc_room        (mc_room),
    .claim_msg_valid (claim_msg_valid),
    .claim_msg_buf  (claim_msg_buf),
    .claim_mem_valid (claim_mem_valid),
    .claim_mem_buf  (claim_mem_buf)
  );

  dir_xbar #(
    .DIR_BANKS (NB)
  ) u_xbar (
    .clk            (clk),
    .rst            (rst_centre),
    .dq_valid       (dq_valid),
    .dq_data        (dq_data),
    .dq_ready       (dq_ready),
    .dq_grant       (dq_grant),
    .dr_valid       (dr_valid),
    .dr_data        (dr_data),
    .bq_valid       (bq_valid),
    .bq_data        (bq_data),
    .b_nearly_full  (b_nearly_full),
    .b_ret_valid    (b_ret_valid),
    .b_ret_data     (b_ret_data)
  );

  // -------------------------------------------------------------------------
  // Bank array
  // -------------------------------------------------------------------------

  for (genvar b = 0; b < NB; b++) begin : g_bank
    dir_bank #(
      .BANK      (b),
      .DIR_BANKS (NB)
    ) u_bank (
      .clk         (clk),
      .rst         (rst_bank),
      .req_valid   (bq_valid[b]),
      .req_data    (bq_data[b*DREQ_W +: DREQ_W]),
      .nearly_full (b_nearly_full[b]),
      .ret_valid   (b_ret_valid[b]),
      .ret_data    (b_ret_data[b*64 +: 64]),
      .walk_done   (walk_done[b]),
      .unc_event   (unc_event[b]),
      .unc_where   (unc_where[b*9 +: 9]),
      .cnt_corr    (cnt_corr[b*16 +: 16]),
      .cnt_unc     (cnt_unc[b*16 +: 16]),
      .cnt_clear   (cnt_clear[b])
    );
  end

  // -------------------------------------------------------------------------
  // South band
  // -------------------------------------------------------------------------

  line_buffer u_lbuf (
    .clk             (clk),
    .rst             (rst_south),
    .alloc_rx_valid  (alloc_rx_valid),
    .alloc_rx_ok     (alloc_rx_ok),
    .alloc_rx_buf    (alloc_rx_buf),
    .alloc_req_valid (alloc_req_valid),
    .alloc_req_ok    (alloc_req_ok),
    .alloc_req_buf   (alloc_req_buf),
    .rel_ctx_valid   (rel_ctx_valid),
    .rel_ctx_buf     (rel_ctx_buf),
    .rel_drop_valid  (rel_drop_valid),
    .rel_drop_buf    (rel_drop_buf),
    .claim_msg_valid (claim_msg_valid),
    .claim_msg_buf   (claim_msg_buf),
    .claim_mem_valid (claim_mem_valid),
    .claim_mem_buf   (claim_mem_buf),
    .done_tx_valid   (done_tx_valid),
    .done_tx_buf     (done_tx_buf),
    .done_mc_valid   (done_mc_valid),
    .done_mc_buf     (done_mc_buf),
    .rxw_valid       (rxw_valid),
    .rxw_buf         (rxw_buf),
    .rxw_half        (rxw_half),
    .rxw_data        (rxw_data),
    .rxw_ready       (rxw_ready),
    .mcw_valid       (mcw_valid),
    .mcw_buf         (mcw_buf),
    .mcw_half        (mcw_half),
    .mcw_data        (mcw_data),
    .mcw_ready       (mcw_ready),
    .txr_valid       (txr_valid),
    .txr_buf         (txr_buf),
    .txr_half        (txr_half),
    .txr_ready       (txr_ready),
    .txr_data        (txr_data),
    .mcr_valid       (mcr_valid),
    .mcr_buf         (mcr_buf),
    .mcr_half        (mcr_half),
    .mcr_ready       (mcr_ready),
    .mcr_data        (mcr_data)
  );

  mc_if u_mc (
    .clk            (clk),
    .rst            (rst_south),
    .core_ready     (core_ready),
    .mc_cmd_valid   (mc_cmd_valid),
    .mc_cmd_ready   (mc_cmd_ready),
    .mc_cmd         (mc_cmd),
    .mc_rd_valid    (mc_rd_valid),
    .mc_rd_ready    (mc_rd_ready),
    .mc_rd_data     (mc_rd_data),
    .mc_wr_valid    (mc_wr_valid),
    .mc_wr_ready    (mc_wr_ready),
    .mc_wr_data     (mc_wr_data),
    .push_valid     (mc_push_valid),
    .push_write     (mc_push_write),
    .push_line      (mc_push_line),
    .push_buf       (mc_push_buf),
    .push_reply     (mc_push_reply),
    .push_hdr       (mc_push_hdr),
    .room           (mc_room),
    .park_valid     (park_valid),
    .park_hdr       (park_hdr),
    .park_buf       (park_buf),
    .park_ready     (park_ready),
    .wr_valid       (mcw_valid),
    .wr_buf         (mcw_buf),
    .wr_half        (mcw_half),
    .wr_data        (mcw_data),
    .wr_ready       (mcw_ready),
    .rd_valid       (mcr_valid),
    .rd_buf         (mcr_buf),
    .rd_half        (mcr_half),
    .rd_ready       (mcr_ready),
    .rd_data        (mcr_data),
    .done_valid     (done_mc_valid),
    .done_buf       (done_mc_buf)
  );

  // -------------------------------------------------------------------------
  // West edge: configuration
  // -------------------------------------------------------------------------

  ahb_slave u_ahb (
    .hclk           (hclk),
    .rst            (rst_fabric),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hmastlock  (ahb_hmastlock),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .cx_req         (cx_req),
    .cx_flush       (cx_flush),
    .cx_addr        (cx_addr),
    .cx_write       (cx_write),
    .cx_wdata       (cx_wdata),
    .cx_ack         (cx_ack),
    .cx_flush_ack   (cx_flush_ack),
    .cx_rdata       (cx_rdata),
    .cx_err         (cx_err),
    .cx_core_ready  (core_ready)
  );

  cfg_bridge #(
    .DIR_BANKS (NB)
  ) u_bridge (
    .clk            (clk),
    .rst            (rst_centre),
    .core_ready     (core_ready),
    .cx_req         (cx_req),
    .cx_flush       (cx_flush),
    .cx_addr        (cx_addr),
    .cx_write       (cx_write),
    .cx_wdata       (cx_wdata),
    .cx_ack         (cx_ack),
    .cx_flush_ack   (cx_flush_ack),
    .cx_rdata       (cx_rdata),
    .cx_err         (cx_err),
    .dq_valid       (dq_valid[RQ_CONFIG]),
    .dq_data        (dq_data[RQ_CONFIG*DREQ_W +: DREQ_W]),
    .dq_ready       (dq_ready[RQ_CONFIG]),
    .dq_grant       (dq_grant[RQ_CONFIG]),
    .dr_valid       (dr_valid[RQ_CONFIG]),
    .dr_data        (dr_data[RQ_CONFIG*64 +: 64]),
    .jt_cfg_valid   (jt_cfg_valid),
    .jt_cfg_write   (jt_cfg_write),
    .jt_cfg_addr    (jt_cfg_addr),
    .jt_cfg_wdata   (jt_cfg_wdata),
    .jt_cfg_done    (jt_cfg_done),
    .jt_cfg_rdata   (jt_cfg_rdata),
    .uc_cfg_valid   (uc_cfg_valid),
    .uc_cfg_write   (uc_cfg_write),
    .uc_cfg_addr    (uc_cfg_addr),
    .uc_cfg_wdata   (uc_cfg_wdata),
    .uc_cfg_done    (uc_cfg_done),
    .uc_cfg_rdata   (uc_cfg_rdata),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err)
  );

  cfg_regs #(
    .DIR_BANKS (NB)
  ) u_cfg (
    .clk            (clk),
    .rst            (rst_centre),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .core_ready     (core_ready),
    .ctx_idle       (ctx_idle),
    .dispatch_idle  (dispatch_idle),
    .bad_msg        (bad_msg),
    .unc_event      (unc_event),
    .unc_where      (unc_where),
    .cnt_corr       (cnt_corr),
    .cnt_unc        (cnt_unc),
    .cnt_clear      (cnt_clear),
    .node_id        (node_id),
    .dispatch_stop  (dispatch_stop)
  );

endmodule
