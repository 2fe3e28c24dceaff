// ---------------------------------------------------------------------------
// send.sv  Header composition and staging of handler operations
// ---------------------------------------------------------------------------

module send
  import dnc_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [9:0]   node_id,

  // Handler operations
  input  logic         op_msg_valid,
  input  logic         op_mem_valid,
  input  logic         op_mem_write,
  // Send has no use for the context number, and a header needs only its
  // source, tracking, line and requester fields. A destination takes the
  // low seven bits of F(A).
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   op_ctx,
  input  logic [127:0] op_hdr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]   op_buf,
  input  logic [6:0]   op_msg_func,
  input  logic [7:0]   op_msg_type,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [25:0]  op_msg_fa,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [25:0]  op_msg_fb,
  input  logic [6:0]   op_mem_func,
  input  logic [7:0]   op_mem_type,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [25:0]  op_mem_fa,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [25:0]  op_mem_fb,
  output logic [1:0]   op_msg_room,
  output logic         op_mem_room,

  // Mesh transmit
  output logic         tx_push_valid,
  output logic [127:0] tx_push_hdr,
  output logic         tx_push_data,
  output logic [5:0]   tx_push_buf,
  input  logic [1:0]   tx_room,

  // Memory controller interface
  output logic         mc_push_valid,
  output logic         mc_push_write,
  output logic [25:0]  mc_push_line,
  output logic [5:0]   mc_push_buf,
  output logic         mc_push_reply,
  output logic [127:0] mc_push_hdr,
  input  logic         mc_room,

  // Buffer reader claims
  output logic         claim_msg_valid,
  output logic [5:0]   claim_msg_buf,
  output logic         claim_mem_valid,
  output logic [5:0]   claim_mem_buf
);

  localparam int DEPTH = 2;

  // SEND options
  localparam int F_DATA = 4;
  localparam int F_ACK  = 5;
  localparam int F_LINE = 6;

  // An operation as issued, before composition
  typedef struct packed {
    logic [9:0]  src;
    logic [7:0]  txn;
    logic [25:0] line;
    logic [17:0] req;
    logic [6:0]  fa;
    logic [25:0] fb;
    logic [6:0]  func;
    logic [7:0]  mtype;
  } op_t;

  // -------------------------------------------------------------------------
  // Header composition
  // -------------------------------------------------------------------------

  function automatic logic [127:0] compose(input op_t op, input logic [9:0] node);
    logic [9:0] source;

    source = {node[3:0], node[7:4], node[9:8]};

    compose = '0;
    compose[H_SRC_PORT +: 10] = source;

    // Destination
    case (op.func[1:0])
      2'd0:    compose[H_DST_PORT +: 10] = op.src;
      2'd1:    compose[H_DST_PORT +: 10] = {1'b0, op.fa[4:2], 2'b00, op.fa[6:5], op.fa[1:0]};
      2'd2:    compose[H_DST_PORT +: 10] = {1'b0, op.fa[2:0], 2'b00, op.fa[4:3], 2'd3};
      default: compose[H_DST_PORT +: 10] = op.req[17:8];
    endcase

    compose[H_TYPE +: 8]     = op.mtype;
    compose[H_TXN +: 8]      = (op.func[1:0] == 2'd3) ? op.req[7:0] : op.txn;
    compose[H_LINE +: 26]    = op.func[F_LINE] ? op.fb : op.line;

    // Requester fields
    case (op.func[3:2])
      2'd0:    compose[H_REQ_TXN +: 18] = '0;
      2'd1:    compose[H_REQ_TXN +: 18] = {op.src, op.txn};
      2'd2:    compose[H_REQ_TXN +: 18] = op.req;
      default: compose[H_REQ_TXN +: 18] = {source, 8'd0};
    endcase

    compose[H_ACK +: 8] = op.func[F_ACK] ? op.fb[7:0] : 8'd0;
  endfunction

  // -------------------------------------------------------------------------
  // Operations taken from issue
  // -------------------------------------------------------------------------

  op_t op_msg;
  op_t op_mem;

  assign op_msg = '{src: op_hdr[H_SRC_PORT +: 10], txn: op_hdr[H_TXN +: 8], line: op_hdr[H_LINE +: 26],
                    req: op_hdr[H_REQ_TXN +: 18], fa: op_msg_fa[6:0], fb: op_msg_fb, func: op_msg_func,
                    mtype: op_msg_type};
  assign op_mem = '{src: op_hdr[H_SRC_PORT +: 10], txn: op_hdr[H_TXN +: 8], line: op_hdr[H_LINE +: 26],
                    req: op_hdr[H_REQ_TXN +: 18], fa: op_mem_fa[6:0], fb: op_mem_fb, func: op_mem_func,
                    mtype: op_mem_type};

  // A message or memory operation is claimed as it is taken, so that a
  // release by its ending context can never free the buffer first.
  always_ff @(posedge clk) begin
    if (rst) begin
      claim_msg_valid <= 1'b0;
      claim_mem_valid <= 1'b0;
    end else begin
      claim_msg_valid <= op_msg_valid & op_msg_func[F_DATA];
      claim_mem_valid <= op_mem_valid & (op_mem_write | op_mem_func[F_DATA]);
    end
  end

  always_ff @(posedge clk) begin
    claim_msg_buf <= op_buf;
    claim_mem_buf <= op_buf;
  end

  // -------------------------------------------------------------------------
  // Message queues, one per class
  // -------------------------------------------------------------------------

  // Issue sends a class only while its room is high. Room is registered
  // from the count that includes the operation taken this cycle, so a
  // queue never takes more than DEPTH.

  op_t        msg_head     [2];
  logic [5:0] msg_head_buf [2];
  logic [1:0] msg_count    [2];
  logic [1:0] msg_go;
  logic       msg_turn;
  logic       msg_sel;

  for (genvar k = 0; k < 2; k++) begin : g_class
    op_t        entry     [DEPTH];
    logic [5:0] entry_buf [DEPTH];
    logic       wr;
    logic       rd;
    logic       push;
    logic       pop;
    logic [1:0] count_d;

    assign push    = op_msg_valid & (op_msg_type[T_CLASS] == 1'(k));
    assign pop     = tx_push_valid & (msg_sel == 1'(k));
    assign count_d = msg_count[k] + 2'(push) - 2'(pop);

    always_ff @(posedge clk) begin
      if (rst) begin
        wr             <= 1'b0;
        rd             <= 1'b0;
        msg_count[k]   <= 2'd0;
        op_msg_room[k] <= 1'b0;
      end else begin
        if (push) begin
          wr <= ~wr;
        end
        if (pop) begin
          rd <= ~rd;
        end
        msg_count[k]   <= count_d;
        op_msg_room[k] <= count_d < 2'(DEPTH);
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      cg_reg #(
        .WIDTH ($bits(op_t) + 6)
      ) u_entry (
        .clk     (clk),
        .en      (push & (wr == 1'(e))),
        .d       ({op_msg, op_buf}),
        .q       ({entry[e], entry_buf[e]})
      );
    end

    assign msg_head[k]     = entry[rd];
    assign msg_head_buf[k] = entry_buf[rd];
    assign msg_go[k]   = (msg_count[k] != 2'd0) & tx_room[k];

    a_room : assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> op_msg_room[k]);
  end

  // Round robin when both classes can go
  assign msg_sel = (msg_go == 2'b11) ? msg_turn : msg_go[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      msg_turn <= 1'b0;
    end else if (msg_go == 2'b11) begin
      msg_turn <= ~msg_sel;
    end
  end

  assign tx_push_valid = |msg_go;
  assign tx_push_hdr   = compose(msg_head[msg_sel], node_id);
  assign tx_push_data  = msg_head[msg_sel].func[F_DATA];
  assign tx_push_buf   = msg_head_buf[msg_sel];

  // -------------------------------------------------------------------------
  // Memory queue
  // -------------------------------------------------------------------------

  // Reads and writes share one queue, so memory sees them in issue order.

  op_t        mem_entry [DEPTH];
  logic [5:0] mem_buf   [DEPTH];
  logic       mem_write [DEPTH];
  logic       mem_wr;
  logic       mem_rd;
  logic [1:0] mem_count;
  logic [1:0] mem_count_d;
  logic       mem_pop;
  op_t        mem_head;

  assign mem_pop     = mc_push_valid;
  assign mem_count_d = mem_count + 2'(op_mem_valid) - 2'(mem_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_wr      <= 1'b0;
      mem_rd      <= 1'b0;
      mem_count   <= 2'd0;
      op_mem_room <= 1'b0;
    end else begin
      if (op_mem_valid) begin
        mem_wr <= ~mem_wr;
      end
      if (mem_pop) begin
        mem_rd <= ~mem_rd;
      end
      mem_count   <= mem_count_d;
      op_mem_room <= mem_count_d < 2'(DEPTH);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_mem_entry
    logic load;

    assign load = op_mem_valid & (mem_wr == 1'(e));

    cg_reg #(
      .WIDTH ($bits(op_t) + 7)
    ) u_entry (
      .clk     (clk),
      .en      (load),
      .d       ({op_mem_write, op_mem, op_buf}),
      .q       ({mem_write[e], mem_entry[e], mem_buf[e]})
    );
  end

  assign mem_head      = mem_entry[mem_rd];
  assign mc_push_valid = (mem_count != 2'd0) & mc_room;
  assign mc_push_write = mem_write[mem_rd];
  assign mc_push_line  = mem_head.func[F_LINE] ? mem_head.fb : mem_head.line;
  assign mc_push_buf   = mem_buf[mem_rd];
  assign mc_push_reply = ~mc_push_write & mem_head.func[F_DATA];
  assign mc_push_hdr   = compose(mem_head, node_id);

  a_mem_room : assert property (@(posedge clk) disable iff (rst !== 1'b0) op_mem_valid |-> op_mem_room);

endmodule
