// ---------------------------------------------------------------------------
// scan_shift_tb.sv  Shift a pattern through every scan chain
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam int  PATTERN = 96;
  localparam real PERIOD  = 10.0;

  // -------------------------------------------------------------------------
  // Clocks and ports
  // -------------------------------------------------------------------------

  // Both clocks run at the shift period in phase, since the chains stay
  // inside their domains.
  logic clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire  [1:0]   mesh_rx_hdr_credit;
  wire          mesh_rx_dat_credit;
  wire          mesh_tx_hdr_valid;
  wire  [127:0] mesh_tx_hdr;
  wire          mesh_tx_dat_valid;
  wire  [255:0] mesh_tx_dat;
  wire          mc_cmd_valid;
  wire  [63:0]  mc_cmd;
  wire          mc_rd_ready;
  wire          mc_wr_valid;
  wire  [255:0] mc_wr_data;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  gaida_dnc dut (
    .clk                (clk),
    .rst_n              (1'b0),
    .hclk               (clk),
    .hresetn            (1'b0),
    .mesh_rx_hdr_valid  (1'b0),
    .mesh_rx_hdr        ('0),
    .mesh_rx_hdr_credit (mesh_rx_hdr_credit),
    .mesh_rx_dat_valid  (1'b0),
    .mesh_rx_dat        ('0),
    .mesh_rx_dat_credit (mesh_rx_dat_credit),
    .mesh_tx_hdr_valid  (mesh_tx_hdr_valid),
    .mesh_tx_hdr        (mesh_tx_hdr),
    .mesh_tx_hdr_credit (2'b00),
    .mesh_tx_dat_valid  (mesh_tx_dat_valid),
    .mesh_tx_dat        (mesh_tx_dat),
    .mesh_tx_dat_credit (1'b0),
    .mc_cmd_valid       (mc_cmd_valid),
    .mc_cmd_ready       (1'b0),
    .mc_cmd             (mc_cmd),
    .mc_rd_valid        (1'b0),
    .mc_rd_ready        (mc_rd_ready),
    .mc_rd_data         ('0),
    .mc_wr_valid        (mc_wr_valid),
    .mc_wr_ready        (1'b0),
    .mc_wr_data         (mc_wr_data),
    .ahb_hsel           (1'b0),
    .ahb_haddr          ('0),
    .ahb_htrans         (2'b00),
    .ahb_hwrite         (1'b0),
    .ahb_hsize          (3'b000),
    .ahb_hburst         (3'b000),
    .ahb_hprot          (4'b0000),
    .ahb_hmastlock      (1'b0),
    .ahb_hready         (1'b1),
    .ahb_hwdata         ('0),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // -------------------------------------------------------------------------
  // Pattern
  // -------------------------------------------------------------------------

  // A 16-bit LFSR from a different seed in each chain, so that no chain's
  // pattern repeats within its window or matches a neighbour's.
  bit pattern [CHAINS][PATTERN];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hACE1 ^ 16'(chain * 16'h1F35);
      for (int index = 0; index < PATTERN; index++) begin
        pattern[chain][index] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  end

  // -------------------------------------------------------------------------
  // Shift and compare
  // -------------------------------------------------------------------------

  int checked    [CHAINS];
  int mismatched [CHAINS];
  int unknown    [CHAINS];
  int first_bad  [CHAINS];

  initial begin
    int longest;
    int failed;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
      first_bad[chain] = -1;
    end

    // Bit k enters at the (k+1)th rising edge and leaves the chain
    // LENGTH edges later, inverted once by each inverting stage.
    for (int cycle = 0; cycle < longest + PATTERN; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle < PATTERN) ? pattern[chain][cycle] : 1'b0;
      end

      @(posedge clk);
      @(negedge clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle + 1 - LENGTH[chain];
        if (index >= 0 && index < PATTERN) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
          if (scan_out[chain] !== (pattern[chain][index] ^ INVERTING[chain])) begin
            mismatched[chain]++;
            if (first_bad[chain] < 0) begin
              first_bad[chain] = index;
            end
          end
        end
      end
    end

    failed = 0;
    $display("chain  length  inverting  checked  mismatched  unknown  first bad bit");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %6d  %9d  %7d  %10d  %7d  %13d", chain, LENGTH[chain], INVERTING[chain],
               checked[chain], mismatched[chain], unknown[chain], first_bad[chain]);
      if (checked[chain] != PATTERN || mismatched[chain] != 0) begin
        failed++;
      end
    end

    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d bits each", CHAINS, PATTERN);
    end
    $finish;
  end

endmodule
