// ---------------------------------------------------------------------------
// ahb_slave.sv  AHB-Lite slave and request side of the crossing
// ---------------------------------------------------------------------------

module ahb_slave (
  input  logic        hclk,
  input  logic        rst,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Crossing into clk
  output logic        cx_req,
  output logic        cx_flush,
  output logic [31:0] cx_addr,
  output logic        cx_write,
  output logic [31:0] cx_wdata,
  input  logic        cx_ack,
  input  logic        cx_flush_ack,
  input  logic [31:0] cx_rdata,
  input  logic        cx_err,
  input  logic        cx_core_ready
);

  localparam logic [2:0] SIZE_WORD = 3'd2;

  typedef enum logic [2:0] {
    S_IDLE,
    S_DATA,
    S_WAIT,
    S_REQ,
    S_ERROR
  } state_t;

  // -------------------------------------------------------------------------
  // Synchronizers
  // -------------------------------------------------------------------------

  logic ack_s;
  logic flush_ack_s;
  logic core_ready_s;

  sync_2ff u_sync_ack (
    .clk (hclk),
    .rst (rst),
    .d   (cx_ack),
    .q   (ack_s)
  );

  sync_2ff u_sync_flush_ack (
    .clk (hclk),
    .rst (rst),
    .d   (cx_flush_ack),
    .q   (flush_ack_s)
  );

  sync_2ff u_sync_core_ready (
    .clk (hclk),
    .rst (rst),
    .d   (cx_core_ready),
    .q   (core_ready_s)
  );

  // The core ready level is trusted only once it has passed both stages
  // after this reset; until then it reads low whatever the core does.
  logic [1:0] settle_q;

  always_ff @(posedge hclk) begin
    if (rst) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  // -------------------------------------------------------------------------
  // Transfer state
  // -------------------------------------------------------------------------

  // The bus leaves reset two cycles ahead of this unit, because the reset
  // takes two register stages. A transfer that starts in those cycles is
  // taken while rst is still high: fresh_q marks it, and its address and
  // data phase go on through the reset, while a transfer that was held
  // when the reset came is dropped at the first reset edge.

  state_t state_q;
  logic   fresh_q;
  logic   accept;
  logic   size_ok;
  logic   start;
  logic   not_ready;

  assign accept    = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign size_ok   = ahb_hsize == SIZE_WORD;
  assign start     = ~cx_flush & ~flush_ack_s & ~ack_s;
  assign not_ready = settle_q[1] & ~core_ready_s;

  always_ff @(posedge hclk) begin
    if (rst) begin
      fresh_q  <= accept;
      cx_req   <= 1'b0;
      cx_flush <= 1'b1;
      if (accept) begin
        state_q       <= size_ok ? S_DATA : S_ERROR;
        ahb_hreadyout <= 1'b0;
        ahb_hresp     <= ~size_ok;
      end else if (fresh_q & (state_q == S_DATA)) begin
        state_q       <= S_WAIT;
        ahb_hreadyout <= 1'b0;
        ahb_hresp     <= 1'b0;
      end else if (fresh_q & (state_q == S_ERROR)) begin
        state_q       <= S_IDLE;
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b1;
      end else begin
        state_q       <= S_IDLE;
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b0;
      end
    end else begin
      fresh_q <= 1'b0;

      // Flush after this reset
      if (cx_flush & flush_ack_s) begin
        cx_flush <= 1'b0;
      end

      case (state_q)
        S_IDLE: begin
          if (accept) begin
            state_q       <= size_ok ? S_DATA : S_ERROR;
            ahb_hreadyout <= 1'b0;
            ahb_hresp     <= ~size_ok;
          end else begin
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
          end
        end

        S_DATA: begin
          state_q <= S_WAIT;
        end

        // Wait for the flush and for the last handshake to close
        S_WAIT: begin
          if (not_ready) begin
            state_q   <= S_ERROR;
            ahb_hresp <= 1'b1;
          end else if (start & core_ready_s) begin
            state_q <= S_REQ;
            cx_req  <= 1'b1;
          end
        end

        S_REQ: begin
          if (not_ready) begin
            state_q   <= S_ERROR;
            cx_req    <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (ack_s) begin
            cx_req <= 1'b0;
            if (cx_err) begin
              state_q   <= S_ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              state_q       <= S_IDLE;
              ahb_hreadyout <= 1'b1;
            end
          end
        end

        // Second cycle of the ERROR response
        S_ERROR: begin
          state_q       <= S_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b1;
        end

        default: begin
          state_q       <= S_IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
        end
      endcase
    end
  end

  // -------------------------------------------------------------------------
  // Address, data and read data
  // -------------------------------------------------------------------------

  // These registers stay stable while cx_req is high, so the clk side reads
  // them as qualified data.

  logic load_addr;
  logic load_data;
  logic load_rdata;

  assign load_addr  = accept & (state_q == S_IDLE);
  assign load_data  = state_q == S_DATA;
  assign load_rdata = ~rst & (state_q == S_REQ) & ack_s;

  cg_reg #(
    .WIDTH (33)
  ) u_addr (
    .clk     (hclk),
    .en      (load_addr),
    .d       ({ahb_hwrite, ahb_haddr}),
    .q       ({cx_write, cx_addr})
  );

  cg_reg #(
    .WIDTH (32)
  ) u_wdata (
    .clk     (hclk),
    .en      (load_data),
    .d       (ahb_hwdata),
    .q       (cx_wdata)
  );

  cg_reg #(
    .WIDTH (32)
  ) u_rdata (
    .clk     (hclk),
    .en      (load_rdata),
    .d       (cx_rdata),
    .q       (ahb_hrdata)
  );

endmodule
