// ---------------------------------------------------------------------------
// context_file.sv  Registers, headers and fill fields of 8 contexts
// ---------------------------------------------------------------------------

module context_file
  import dnc_pkg::*;
(
  input  logic                clk,
  // Every context register is written at fill before it is read, so none
  // of them resets.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                rst,
  // verilator lint_on UNUSEDSIGNAL

  // Fill at handler start
  input  logic                fill_valid,
  input  logic [2:0]          fill_ctx,
  input  logic [127:0]        fill_hdr,
  input  logic [63:0]         fill_r0,
  input  logic [6:0]          fill_core,
  input  logic [31:0]         fill_smask,
  input  logic [5:0]          fill_buf,
  input  logic                fill_buf_valid,

  // Read of the context selected by issue
  input  logic [2:0]          rd_ctx,
  output logic [255:0]        rd_regs,
  output logic [127:0]        rd_hdr,
  output logic [63:0]         rd_cx,

  // Write ports: bitfield results of slots 0, 1, directory results of slots 0, 1
  input  logic [3:0]          wr_valid,
  input  logic [11:0]         wr_ctx,
  input  logic [7:0]          wr_rd,
  input  logic [255:0]        wr_data,

  output logic [8*LINE_W-1:0] ctx_lines
);

  localparam int NCTX  = 8;
  localparam int NREG  = 4;
  localparam int NPORT = 4;

  // CX fields are kept as {buffer valid, buffer, core number, stop mask}
  logic [63:0]  regs   [NCTX][NREG];
  logic [127:0] header [NCTX];
  logic [45:0]  fields [NCTX];

  for (genvar c = 0; c < NCTX; c++) begin : g_ctx
    logic fill_here;

    assign fill_here = fill_valid & (fill_ctx == 3'(c));

    // -----------------------------------------------------------------------
    // Registers r0 to r3
    // -----------------------------------------------------------------------

    for (genvar r = 0; r < NREG; r++) begin : g_reg
      logic [NPORT-1:0] hit;
      logic             enable;
      logic [63:0]      fill_value;
      logic [63:0]      next;
      logic [63:0]      value;

      for (genvar p = 0; p < NPORT; p++) begin : g_port
        assign hit[p] = wr_valid[p] & (wr_ctx[3*p +: 3] == 3'(c)) & (wr_rd[2*p +: 2] == 2'(r));
      end

      if (r == 0) begin : g_first
        assign fill_value = fill_r0;
      end else begin : g_other
        assign fill_value = '0;
      end

      assign enable = fill_here | (|hit);

      // A directory result and a younger bitfield result can land on one
      // register at one edge, and the bitfield result wins.
      always_comb begin
        if (fill_here) begin
          next = fill_value;
        end else if (hit[0]) begin
          next = wr_data[0 +: 64];
        end else if (hit[1]) begin
          next = wr_data[64 +: 64];
        end else if (hit[2]) begin
          next = wr_data[128 +: 64];
        end else begin
          next = wr_data[192 +: 64];
        end
      end

      always_ff @(posedge clk) begin
        if (enable) begin
          value <= next;
        end
      end

      assign regs[c][r] = value;
    end

    // -----------------------------------------------------------------------
    // Header and CX fields, written only at fill
    // -----------------------------------------------------------------------

    logic [63:0]  header_low;
    logic [63:0]  header_high;
    logic [45:0]  fields_value;

    always_ff @(posedge clk) begin
      if (fill_here) begin
        header_low <= fill_hdr[63:0];
      end
    end

    always_ff @(posedge clk) begin
      if (fill_here) begin
        header_high <= fill_hdr[127:64];
      end
    end

    always_ff @(posedge clk) begin
      if (fill_here) begin
        fields_value <= {fill_buf_valid, fill_buf, fill_core, fill_smask};
      end
    end

    assign header[c] = {header_high, header_low};
    assign fields[c] = fields_value;

    assign ctx_lines[c*LINE_W +: LINE_W] = header[c][H_LINE +: LINE_W];
  end

  // -------------------------------------------------------------------------
  // Read port
  // -------------------------------------------------------------------------

  assign rd_regs = {regs[rd_ctx][3], regs[rd_ctx][2], regs[rd_ctx][1], regs[rd_ctx][0]};
  assign rd_hdr  = header[rd_ctx];
  assign rd_cx   = {17'b0, fields[rd_ctx][45:39], 1'b0, fields[rd_ctx][38:0]};

endmodule
