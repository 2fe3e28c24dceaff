// ---------------------------------------------------------------------------
// dir_xbar_tb.sv  Unit testbench of the hub with its banks
// ---------------------------------------------------------------------------

module dir_xbar_tb;

  import dnc_pkg::*;
  import dir_ref_pkg::*;

  parameter int DIR_BANKS = 16;
  parameter int SEED      = 1;

  localparam int NB = DIR_BANKS;

  logic                   clk;
  logic                   rst;
  logic [3:0]             dq_valid;
  logic [4*DREQ_W-1:0]    dq_data;
  logic [3:0]             dq_ready;
  logic [3:0]             dq_grant;
  logic [3:0]             dr_valid;
  logic [255:0]           dr_data;
  logic [NB-1:0]          bq_valid;
  logic [NB*DREQ_W-1:0]   bq_data;
  logic [NB-1:0]          b_nearly_full;
  logic [NB-1:0]          b_ret_valid;
  logic [NB*64-1:0]       b_ret_data;
  logic [NB-1:0]          walk_done;

  dir_xbar #(
    .DIR_BANKS (NB)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .dq_valid      (dq_valid),
    .dq_data       (dq_data),
    .dq_ready      (dq_ready),
    .dq_grant      (dq_grant),
    .dr_valid      (dr_valid),
    .dr_data       (dr_data),
    .bq_valid      (bq_valid),
    .bq_data       (bq_data),
    .b_nearly_full (b_nearly_full),
    .b_ret_valid   (b_ret_valid),
    .b_ret_data    (b_ret_data)
  );

  for (genvar b = 0; b < NB; b++) begin : g_bank
    dir_bank #(
      .BANK      (b),
      .DIR_BANKS (NB)
    ) u_bank (
      .clk         (clk),
      .rst         (rst),
      .req_valid   (bq_valid[b]),
      .req_data    (bq_data[b*DREQ_W +: DREQ_W]),
      .nearly_full (b_nearly_full[b]),
      .ret_valid   (b_ret_valid[b]),
      .ret_data    (b_ret_data[b*64 +: 64]),
      .walk_done   (walk_done[b]),
      .unc_event   (),
      .unc_where   (),
      .cnt_corr    (),
      .cnt_unc     (),
      .cnt_clear   (1'b0)
    );
  end

  always #5 clk = ~clk;

  // -------------------------------------------------------------------------
  // Requesters and hub bookkeeping
  // -------------------------------------------------------------------------

  typedef struct {
    int          due;
    logic [63:0] data;
  } result_t;

  dir_model          model;
  logic [DREQ_W-1:0] queue [4][$];
  result_t           results [4][$];
  int                bank_due [NB][$];
  int                bank_last [NB];
  logic [DREQ_W-1:0] hub_req [4];
  bit                hub_busy [4];
  int                hub_load [4];
  bit                presenting [4];
  int                cycle;
  int                errors;
  int                checked;
  int                granted [4];
  int                ties;
  int                tie_wins [4];
  int                longest_wait;
  int                busiest;
  bit                running;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic int target_of(input logic [DREQ_W-1:0] request);
    return int'(request[Q_LINE +: 4]) % NB;
  endfunction

  // No control output is unknown once reset has been applied
  always @(negedge clk) begin
    if (cycle > 2 && $isunknown({dq_ready, dq_grant, dr_valid, bq_valid, b_nearly_full, b_ret_valid, walk_done})) begin
      fail("unknown control output");
    end
  end

  // Everything is sampled and driven at the falling edge
  always @(negedge clk) begin
    if (running) begin
      int per_bank [NB];
      int rets;

      // Grants of this cycle, in grant order at each bank
      for (int b = 0; b < NB; b++) begin
        per_bank[b] = 0;
        if (bq_valid[b] && b_nearly_full[b]) begin
          fail($sformatf("bank %0d granted while nearly full", b));
        end
      end
      for (int r = 0; r < 4; r++) begin
        if (dq_grant[r]) begin
          logic [63:0] result;
          logic [8:0]  where;
          bit          unc_seen;
          int          bank;

          bank = target_of(hub_req[r]);
          if (!hub_busy[r]) begin
            fail($sformatf("grant to empty requester %0d", r));
          end
          if (!bq_valid[bank] || bq_data[bank*DREQ_W +: DREQ_W] !== hub_req[r]) begin
            fail($sformatf("requester %0d: bank %0d did not get the request", r, bank));
          end
          per_bank[bank]++;

          // Oldest first, round robin among equal ages
          for (int j = 0; j < 4; j++) begin
            if (j != r && hub_busy[j] && target_of(hub_req[j]) == bank) begin
              if (hub_load[j] < hub_load[r]) begin
                fail($sformatf("requester %0d granted ahead of older %0d", r, j));
              end
              if (hub_load[j] == hub_load[r]) begin
                ties++;
                tie_wins[r]++;
              end
            end
          end
          // Among the oldest, the first after the bank's last grant wins
          begin
            int oldest;
            int expected;

            oldest = hub_load[r];
            for (int j = 0; j < 4; j++) begin
              if (hub_busy[j] && target_of(hub_req[j]) == bank && hub_load[j] < oldest) begin
                oldest = hub_load[j];
              end
            end
            expected = -1;
            for (int step = 1; step <= 4 && expected < 0; step++) begin
              int j;

              j = (bank_last[bank] + step) % 4;
              if (hub_busy[j] && target_of(hub_req[j]) == bank && hub_load[j] == oldest) begin
                expected = j;
              end
            end
            if (expected != r) begin
              fail($sformatf("bank %0d: requester %0d granted, round robin gives %0d", bank, r, expected));
            end
            bank_last[bank] = r;
          end
          if (cycle - hub_load[r] > longest_wait) begin
            longest_wait = cycle - hub_load[r];
          end

          if (model.access(hub_req[r], result, unc_seen, where)) begin
            results[r].push_back('{due: cycle + 5, data: result});
            bank_due[bank].push_back(cycle + 4);
          end
          granted[r]++;
          hub_busy[r] = 0;
        end
      end
      for (int b = 0; b < NB; b++) begin
        if (per_bank[b] > 1 || (bq_valid[b] && per_bank[b] == 0)) begin
          fail($sformatf("bank %0d: %0d grants", b, per_bank[b]));
        end
      end

      // Bank result registers four cycles after the grant
      for (int b = 0; b < NB; b++) begin
        if (bank_due[b].size() > 0 && bank_due[b][0] == cycle) begin
          if (!b_ret_valid[b]) begin
            fail($sformatf("bank %0d: result register empty", b));
          end
          void'(bank_due[b].pop_front());
        end else if (b_ret_valid[b]) begin
          fail($sformatf("bank %0d: result not expected", b));
        end
      end

      // Returns at the requesters one cycle later, one per requester
      rets = 0;
      for (int r = 0; r < 4; r++) begin
        if (results[r].size() > 0 && results[r][0].due == cycle) begin
          if (!dr_valid[r]) begin
            fail($sformatf("requester %0d: return missing", r));
          end else if (dr_data[r*64 +: 64] !== results[r][0].data) begin
            fail($sformatf("requester %0d: return %h, expected %h", r, dr_data[r*64 +: 64], results[r][0].data));
          end
          checked++;
          rets++;
          void'(results[r].pop_front());
        end else if (dr_valid[r]) begin
          fail($sformatf("requester %0d: return not expected", r));
        end
      end
      if (rets > busiest) begin
        busiest = rets;
      end

      // A request presented while ready loads at the next edge
      for (int r = 0; r < 4; r++) begin
        presenting[r] = queue[r].size() > 0;
        dq_valid[r]   = presenting[r];
        dq_data[r*DREQ_W +: DREQ_W] = presenting[r] ? queue[r][0] : '0;
        if (!hub_busy[r] && !dq_ready[r]) begin
          fail($sformatf("requester %0d: not ready with an empty register", r));
        end
        if (presenting[r] && dq_ready[r]) begin
          hub_req[r]  = queue[r].pop_front();
          hub_busy[r] = 1;
          hub_load[r] = cycle;
        end
      end
    end
  end

  // -------------------------------------------------------------------------
  // Traffic
  // -------------------------------------------------------------------------

  logic [7:0]  sets [2];
  logic [13:0] highs [3];

  // A line of bank b with one of two sets and three tags
  function automatic logic [25:0] line_in(input int bank);
    int slice;

    slice = bank;
    if (bank + NB < 16 && $urandom_range(0, 1) == 1) begin
      slice = bank + NB;
    end
    return make_line(highs[$urandom_range(0, 2)], sets[$urandom_range(0, 1)], 4'(slice));
  endfunction

  function automatic logic [DREQ_W-1:0] random_request(input int requester, input int bank);
    logic [25:0] line;
    logic [55:0] entry;
    int          pick;

    line  = line_in(bank);
    entry = make_entry({line[3], line[25:12]}, 2'($urandom_range(0, 3)), 7'($urandom), $urandom);
    pick  = $urandom_range(0, 99);
    if (requester == RQ_CONFIG) begin
      line = {14'd0, sets[$urandom_range(0, 1)], 4'(bank)};
      if (pick < 50) begin
        return make_request(DOP_RAW_READ, line, 1'($urandom), 4'h0, 1'b0, '0, '0);
      end
      return make_request(DOP_RAW_WRITE, line, 1'($urandom), 4'h0, 1'b0, model.codeword(entry), '0);
    end
    if (requester == RQ_PREFETCH || pick < 50) begin
      return make_request(DOP_READ, line, 1'b0, 4'h0, 1'b0, '0, '0);
    end
    return make_request(DOP_WRITE, line, 1'($urandom), 4'($urandom), 1'($urandom), {8'h00, entry}, $urandom);
  endfunction

  task automatic run(input string name, input int banks [], input int count);
    int start;

    for (int k = 0; k < 2; k++) begin
      sets[k] = 8'($urandom);
    end
    for (int k = 0; k < 3; k++) begin
      highs[k] = 14'($urandom);
    end
    for (int r = 0; r < 4; r++) begin
      granted[r]  = 0;
      tie_wins[r] = 0;
      for (int n = 0; n < count; n++) begin
        queue[r].push_back(random_request(r, banks[$urandom_range(0, banks.size() - 1)]));
      end
    end
    ties         = 0;
    longest_wait = 0;
    busiest      = 0;
    start        = cycle;
    while (queue[0].size() + queue[1].size() + queue[2].size() + queue[3].size() > 0
           || hub_busy[0] || hub_busy[1] || hub_busy[2] || hub_busy[3]) begin
      if (cycle - start > 20 * count) begin
        $fatal(1, "FAIL dir_xbar_tb: %s stalled", name);
      end
      @(negedge clk);
    end
    repeat (12) begin
      @(negedge clk);
    end
    for (int r = 0; r < 4; r++) begin
      if (results[r].size() != 0) begin
        fail($sformatf("requester %0d: returns outstanding", r));
      end
      if (granted[r] != count) begin
        fail($sformatf("requester %0d: %0d of %0d granted", r, granted[r], count));
      end
    end
    $display("%s: %0d requests in %0d cycles, longest wait %0d, ties %0d won %0d %0d %0d %0d, returns in one cycle up to %0d",
             name, 4 * count, cycle - start, longest_wait, ties, tie_wins[0], tie_wins[1], tie_wins[2], tie_wins[3], busiest);
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    int one [];
    int three [];
    int all [];

    void'($urandom(SEED));
    model    = new(NB);
    clk      = 1'b0;
    rst      = 1'b1;
    dq_valid = '0;
    dq_data  = '0;
    cycle    = 0;
    errors   = 0;
    checked  = 0;
    running  = 0;
    for (int r = 0; r < 4; r++) begin
      hub_busy[r]   = 0;
      presenting[r] = 0;
    end
    for (int b = 0; b < NB; b++) begin
      bank_last[b] = 3;
    end
    repeat (4) begin
      @(negedge clk);
    end
    rst = 1'b0;
    while (!(&walk_done)) begin
      if (cycle > 1000) begin
        $fatal(1, "FAIL dir_xbar_tb: walk did not end");
      end
      @(negedge clk);
    end
    running = 1;

    one   = '{NB - 1};
    three = '{0, NB / 2, NB - 2};
    all   = new[NB];
    for (int b = 0; b < NB; b++) begin
      all[b] = b;
    end
    run("one bank", one, 400);
    run("three banks", three, 400);
    run("all banks", all, 2000);
    run("one bank again", one, 400);

    if (errors == 0) begin
      $display("PASS dir_xbar_tb: %0d banks, %0d returns checked", NB, checked);
    end else begin
      $fatal(1, "FAIL dir_xbar_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
