// ---------------------------------------------------------------------------
// reset_x_tb.sv  Control outputs known from reset through the walk
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD   = 0.8333;
  localparam real HCLK_PERIOD  = 2.5;
  localparam int  RESET_CYCLES = 8;
  localparam int  ACTED_CYCLES = 3;
  localparam int  WALK_LIMIT   = 400;
  localparam int  AFTER_WALK   = 32;

  // -------------------------------------------------------------------------
  // Clocks, resets and ports
  // -------------------------------------------------------------------------

  logic clk  = 1'b0;
  logic hclk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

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
  wire  [15:0]  scan_out;

  gaida_dnc dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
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
    .mc_cmd_ready       (1'b1),
    .mc_cmd             (mc_cmd),
    .mc_rd_valid        (1'b0),
    .mc_rd_ready        (mc_rd_ready),
    .mc_rd_data         ('0),
    .mc_wr_valid        (mc_wr_valid),
    .mc_wr_ready        (1'b1),
    .mc_wr_data         (mc_wr_data),
    .ahb_hsel           (1'b0),
    .ahb_haddr          ('0),
    .ahb_htrans         (2'b00),
    .ahb_hwrite         (1'b0),
    .ahb_hsize          (3'b010),
    .ahb_hburst         (3'b000),
    .ahb_hprot          (4'b0011),
    .ahb_hmastlock      (1'b0),
    .ahb_hready         (1'b1),
    .ahb_hwdata         ('0),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .scan_en            (1'b0),
    .scan_in            ('0),
    .scan_out           (scan_out)
  );

  // -------------------------------------------------------------------------
  // Control outputs
  // -------------------------------------------------------------------------

  localparam int OUTPUTS = 11;

  string names [OUTPUTS] = '{
    "mesh_rx_hdr_credit", "mesh_rx_dat_credit", "mesh_tx_hdr_valid", "mesh_tx_dat_valid",
    "mc_cmd_valid", "mc_rd_ready", "mc_wr_valid", "scan_out[14:0]",
    "ahb_hreadyout", "ahb_hresp", "scan_out[15]"
  };

  // The last three are sampled on hclk
  localparam int CLK_OUTPUTS = 8;

  function automatic logic [OUTPUTS-1:0] unknown_now();
    unknown_now = '0;
    unknown_now[0]  = $isunknown(mesh_rx_hdr_credit);
    unknown_now[1]  = $isunknown(mesh_rx_dat_credit);
    unknown_now[2]  = $isunknown(mesh_tx_hdr_valid);
    unknown_now[3]  = $isunknown(mesh_tx_dat_valid);
    unknown_now[4]  = $isunknown(mc_cmd_valid);
    unknown_now[5]  = $isunknown(mc_rd_ready);
    unknown_now[6]  = $isunknown(mc_wr_valid);
    unknown_now[7]  = $isunknown(scan_out[14:0]);
    unknown_now[8]  = $isunknown(ahb_hreadyout);
    unknown_now[9]  = $isunknown(ahb_hresp);
    unknown_now[10] = $isunknown(scan_out[15]);
  endfunction

  function automatic string padded(string text, int width);
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
  endfunction

  int  checked   [OUTPUTS];
  int  unknown   [OUTPUTS];
  int  first_bad [OUTPUTS];
  bit  checking_clk;
  bit  checking_hclk;
  int  clk_cycle;
  int  hclk_cycle;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      first_bad[index] = -1;
    end
  end

  // Outputs are sampled mid-cycle, after the rising edge has settled
  always @(negedge clk) begin
    logic [OUTPUTS-1:0] now;
    clk_cycle++;
    if (checking_clk) begin
      now = unknown_now();
      for (int index = 0; index < CLK_OUTPUTS; index++) begin
        checked[index]++;
        if (now[index]) begin
          unknown[index]++;
          if (first_bad[index] < 0) first_bad[index] = clk_cycle;
        end
      end
    end
  end

  always @(negedge hclk) begin
    logic [OUTPUTS-1:0] now;
    hclk_cycle++;
    if (checking_hclk) begin
      now = unknown_now();
      for (int index = CLK_OUTPUTS; index < OUTPUTS; index++) begin
        checked[index]++;
        if (now[index]) begin
          unknown[index]++;
          if (first_bad[index] < 0) first_bad[index] = hclk_cycle;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  // Each domain counts from its first edge under reset. The reset tree
  // takes two edges, and the output registers load on the third.
  initial begin
    repeat (ACTED_CYCLES) @(posedge clk);
    checking_clk = 1'b1;
    repeat (RESET_CYCLES - ACTED_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  end

  initial begin
    repeat (ACTED_CYCLES) @(posedge hclk);
    checking_hclk = 1'b1;
    repeat (RESET_CYCLES - ACTED_CYCLES) @(posedge hclk);
    hresetn <= 1'b1;
  end

  // -------------------------------------------------------------------------
  // Initial walk and verdict
  // -------------------------------------------------------------------------

  // The walk ends when the first header credit is returned.
  initial begin
    int released;
    int walk_end;
    int failed;

    wait (rst_n === 1'b1);
    released = clk_cycle;
    walk_end = -1;
    for (int cycle = 0; cycle < WALK_LIMIT && walk_end < 0; cycle++) begin
      @(negedge clk);
      if (mesh_rx_hdr_credit !== 2'b00 && !$isunknown(mesh_rx_hdr_credit)) begin
        walk_end = cycle;
      end
    end
    repeat (AFTER_WALK) @(negedge clk);

    failed = 0;
    $display("output               clock  checked  unknown  first unknown cycle");
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%s%s  %7d  %7d  %19d", padded(names[index], 21), padded((index < CLK_OUTPUTS) ? "clk" : "hclk", 5),
               checked[index], unknown[index], first_bad[index]);
      if (unknown[index] != 0 || checked[index] == 0) begin
        failed++;
      end
    end
    if (walk_end < 0) begin
      $display("no header credit within %0d cycles of the reset's release", WALK_LIMIT);
      failed++;
    end else begin
      $display("first header credit %0d cycles after rst_n rose (clk cycle %0d)", walk_end + 1, released + walk_end + 1);
    end

    if (failed != 0) begin
      $error("RESET X FAIL: %0d misses", failed);
    end else begin
      $display("RESET X PASS: every control output known from reset to %0d cycles after the walk", AFTER_WALK);
    end
    $finish;
  end

endmodule
