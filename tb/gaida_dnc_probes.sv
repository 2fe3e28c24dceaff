// ---------------------------------------------------------------------------
// gaida_dnc_probes.sv  Probes bound into units of the node
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

// ===========================================================================
// Probes bound into units of the node
// ===========================================================================

// These see state that the ports do not show. They are bound to unit
// modules, so they stay out of the bench that the sign-off runs, which
// must not reach inside the design, and run with the project's own
// bench targets.

// ---------------------------------------------------------------------------
// Line buffer pool
// ---------------------------------------------------------------------------

module gaida_dnc_pool_probe (
  input logic        clk,
  input logic        rst,
  input logic        alloc_rx_valid,
  input logic        alloc_rx_ok,
  input logic [5:0]  alloc_rx_buf,
  input logic        alloc_req_valid,
  input logic        alloc_req_ok,
  input logic [5:0]  alloc_req_buf,
  input logic        rel_ctx_valid,
  input logic [5:0]  rel_ctx_buf,
  input logic        rel_drop_valid,
  input logic [5:0]  rel_drop_buf,
  input logic        claim_msg_valid,
  input logic [5:0]  claim_msg_buf,
  input logic        claim_mem_valid,
  input logic [5:0]  claim_mem_buf,
  input logic        done_tx_valid,
  input logic [5:0]  done_tx_buf,
  input logic        done_mc_valid,
  input logic [5:0]  done_mc_buf,
  input logic [63:0] free,
  input logic [63:0] rx_mask_q,
  input logic [63:0] rq_mask_q,
  input logic        rq_has_q,
  input logic        count_ok_q
);

  // Owners and readers rebuilt from the unit's ports
  logic        owned   [64];
  int          readers [64];
  logic [63:0] free_next;
  logic        rq_has_next;

  // Releases, claims and completions of the last cycle
  logic        event_valid [6];
  logic [5:0]  event_buf   [6];

  // Nothing is judged before reset has acted
  logic        reset_seen = 1'b0;

  always @(posedge clk) begin
    logic rx_take;
    logic rq_take;
    logic rx_need;
    logic rq_need;
    int   spare;

    if (rst === 1'b1)
      reset_seen = 1'b1;
    if (rst !== 1'b0 || !reset_seen) begin
      foreach (owned[i]) begin
        owned[i] = 1'b0;
        readers[i] = 0;
      end
      foreach (event_valid[k])
        event_valid[k] = 1'b0;
      free_next = '1;
      rq_has_next = 1'b0;
    end else begin
      // A buffer is free again in the cycle after its release or last
      // completion is registered, and no later
      if (free !== free_next)
        gaida_dnc_tb.fail($sformatf("line buffer free flags %016h, expected %016h",
                                    free, free_next));

      // Dispatch holds a candidate from the cycle after it needs one, when
      // the count allows it and a buffer is spare beyond mesh receive's own
      if (rq_has_q !== rq_has_next)
        gaida_dnc_tb.fail($sformatf("dispatch buffer candidate %b, expected %b",
                                    rq_has_q, rq_has_next));

      rx_take = alloc_rx_valid & alloc_rx_ok;
      rq_take = alloc_req_valid & alloc_req_ok;
      rx_need = !alloc_rx_ok | rx_take;
      rq_need = !rq_has_q | rq_take | !count_ok_q;
      spare   = $countones(free & ~rx_mask_q & ~rq_mask_q);
      rq_has_next = rq_need ? (count_ok_q && spare >= (rx_need ? 2 : 1)) : 1'b1;

      // Registered events first, then this cycle's allocations
      for (int k = 0; k < 2; k++)
        if (event_valid[k])
          owned[event_buf[k]] = 1'b0;
      for (int k = 2; k < 4; k++)
        if (event_valid[k])
          readers[event_buf[k]]++;
      for (int k = 4; k < 6; k++)
        if (event_valid[k])
          readers[event_buf[k]]--;
      if (rx_take)
        owned[alloc_rx_buf] = 1'b1;
      if (rq_take)
        owned[alloc_req_buf] = 1'b1;
      foreach (owned[i])
        free_next[i] = !owned[i] && readers[i] == 0;

      event_valid = '{rel_ctx_valid, rel_drop_valid, claim_msg_valid,
                      claim_mem_valid, done_tx_valid, done_mc_valid};
      event_buf   = '{rel_ctx_buf, rel_drop_buf, claim_msg_buf,
                      claim_mem_buf, done_tx_buf, done_mc_buf};
    end
  end

endmodule

bind line_buffer gaida_dnc_pool_probe u_pool_probe (.*);

// ---------------------------------------------------------------------------
// Read-return FIFO power-up
// ---------------------------------------------------------------------------

// The reply flags have no reset, and sign-off powers them up as ones,
// which is also what every memory read loads. They start from zeros here,
// so a flag that is used before it is written shows as a lost reply.
module gaida_dnc_reply_probe;

  initial begin
    force u_mc.rrf_reply = '0;
    #0.2;
    release u_mc.rrf_reply;
  end

endmodule

bind mc_if gaida_dnc_reply_probe u_reply_probe ();

// ---------------------------------------------------------------------------
// Dispatch: directory write order and the class-1 queue
// ---------------------------------------------------------------------------

module gaida_dnc_dispatch_probe
  import gaida_dnc_tb_pkg::*;
(
  input logic         clk,
  input logic         rst,
  input logic         stop,
  input logic [1:0]   rxq_valid,
  input logic [1:0]   rxq_pop,
  input logic [255:0] rxq_hdr,
  input logic [7:0]   ctx_done,
  input logic [7:0]   ctx_written,
  input logic         fill_valid,
  input logic [2:0]   fill_ctx,
  input logic [127:0] fill_hdr,
  input logic [7:0]   slot_busy,
  input logic [7:0]   slot_class
);

  localparam int HEAD_LIMIT = 500;
  localparam int Q_W        = 130;

  // Last cycle in which a handler's directory write of a set was waiting
  // or granted, and last prefetch grant of the set, by bank and set
  longint     write_seen [4096];
  longint     read_grant [4096];
  int         head_wait;
  logic [7:0] running;
  logic [7:0] written;
  logic [7:0] requests;
  logic       reset_seen = 1'b0;

  // Responses taken while requests fill every slot and context they may
  // have, counted for each phase of the bench
  int         full_pops;
  string      full_phase;

  function automatic logic [11:0] set_key(logic [25:0] line);
    return {line[11:4], 4'(int'(line[3:0]) % gaida_dnc_tb.dir_banks)};
  endfunction

  initial begin
    foreach (write_seen[i]) begin
      write_seen[i] = -1;
      read_grant[i] = -1;
    end
  end

  always @(posedge clk) begin
    logic [11:0]  key;
    logic [129:0] request;

    if (rst === 1'b1)
      reset_seen = 1'b1;
    if (rst !== 1'b0 || !reset_seen) begin
      head_wait = 0;
      running = '0;
      written = '0;
      requests = '0;
      full_pops = 0;
    end else begin
      // A context's writes are reported granted once in each run, at the
      // latest in the cycle in which it ends
      for (int c = 0; c < 8; c++) begin
        if (ctx_written[c] && !running[c])
          gaida_dnc_tb.fail($sformatf("context %0d reported its writes granted after it ended", c));
        else if (ctx_written[c] && written[c])
          gaida_dnc_tb.fail($sformatf("context %0d reported its writes granted twice", c));
      end
      written = (written | ctx_written) & ~ctx_done;
      running = running & ~ctx_done;
      if (fill_valid) begin
        running[fill_ctx] = 1'b1;
        written[fill_ctx] = 1'b0;
        requests[fill_ctx] = !msg_class(fill_hdr);
      end

      // Seven request slots and seven request contexts leave one slot and
      // one context to the responses. The count is reported when the
      // bench's phase changes.
      if (full_pops > 0 && gaida_dnc_tb.phase != full_phase) begin
        $display("cycle %0d: %s: %0d response%s taken while seven request slots and seven request contexts were held",
                 gaida_dnc_tb.cycle, full_phase, full_pops, full_pops == 1 ? "" : "s");
        full_pops = 0;
      end
      if (rxq_pop[1] && $countones(slot_busy & ~slot_class) == 7
          && $countones(running & requests) == 7) begin
        if (full_pops == 0)
          full_phase = gaida_dnc_tb.phase;
        full_pops++;
      end

      // Handler writes in the slots' request registers and in the hub
      for (int r = 0; r < 2; r++) begin
        request = u_xbar.dq_data[r*Q_W +: Q_W];
        if (u_xbar.dq_valid[r] && request[27:26] == 2'd1)
          write_seen[set_key(request[25:0])] = gaida_dnc_tb.cycle;
        request = u_xbar.hub_data[r];
        if (u_xbar.hub_valid[r] && request[27:26] == 2'd1)
          write_seen[set_key(request[25:0])] = gaida_dnc_tb.cycle;
      end
      request = u_xbar.hub_data[2];
      if (u_xbar.hub_valid[2] && u_xbar.dq_grant[2])
        read_grant[set_key(request[25:0])] = gaida_dnc_tb.cycle;

      // Every write of the contexts that started ahead of a context, in its
      // set, was granted before that context's prefetch
      if (fill_valid) begin
        key = set_key(msg_line(fill_hdr));
        if (read_grant[key] >= 0 && write_seen[key] >= read_grant[key])
          gaida_dnc_tb.fail($sformatf("%s 0x%07h started from a prefetch granted at cycle %0d, with a directory write of its set waiting at cycle %0d",
                                      type_name(msg_type(fill_hdr)), msg_line(fill_hdr),
                                      read_grant[key], write_seen[key]));
      end

      // The class-1 queue always drains while dispatch runs
      if (rxq_valid[1] && !rxq_pop[1] && !stop) begin
        head_wait++;
        if (head_wait == HEAD_LIMIT)
          gaida_dnc_tb.fail($sformatf("class-1 queue head 0x%032h not taken in %0d cycles",
                                      rxq_hdr[255:128], HEAD_LIMIT));
      end else begin
        head_wait = 0;
      end
    end
  end

endmodule

bind dispatch gaida_dnc_dispatch_probe u_dispatch_probe (.*);

// ---------------------------------------------------------------------------
// Directory read timing
// ---------------------------------------------------------------------------

// A DRD of the timed test handler is followed from its issue to the issue
// of the bundle that reads its result, through the bank that its line maps
// to. Events are sampled on the falling edge, and a register is named by
// the cycle at whose end it loads.
package gaida_dnc_read_timing_pkg;

  logic        active;
  logic [25:0] line;
  longint      issued;
  int          bank;
  string       where;
  longint      taken;
  longint      result;

endpackage

module gaida_dnc_read_probe
  import gaida_dnc_tb_pkg::*;
(
  input logic         clk,
  input logic         rst,
  input logic         rv,
  input logic [127:0] cf_rd_hdr,
  input logic         go,
  input logic [2:0]   xc,
  input logic [1:0]   x_dir_read,
  input logic [1:0]   dq_valid,
  input logic [259:0] dq_data,
  input logic [1:0]   dr_valid
);

  localparam int Q_W = 130;

  // Cycles after the DRD's issue
  localparam int TAKEN     = 1;
  localparam int RESULT    = 4;
  localparam int RETURNED  = 5;
  localparam int DEPENDENT = 6;

  logic [7:0] read_type;
  logic [2:0] context_id;
  int         slot;
  longint     returned;
  logic       timed_bank [16];

  initial begin
    gaida_dnc_read_timing_pkg::active = 1'b0;
    foreach (timed_bank[b])
      timed_bank[b] = 1'b0;
  end

  function automatic void check(string text, longint at, int expected);
    longint issued = gaida_dnc_read_timing_pkg::issued;
    int     bank = gaida_dnc_read_timing_pkg::bank;
    if (at < 0)
      gaida_dnc_tb.fail($sformatf("read timing bank %0d: %s never seen", bank, text));
    else if (at - issued != longint'(expected))
      gaida_dnc_tb.fail($sformatf("read timing bank %0d: %s %0d cycles after the DRD, not %0d",
                                  bank, text, at - issued, expected));
  endfunction

  function automatic void report(longint dependent);
    longint      issued = gaida_dnc_read_timing_pkg::issued;
    longint      taken = gaida_dnc_read_timing_pkg::taken;
    longint      result = gaida_dnc_read_timing_pkg::result;
    int          bank = gaida_dnc_read_timing_pkg::bank;
    logic [25:0] line = gaida_dnc_read_timing_pkg::line;
    int          home = int'(line[3:0]) % gaida_dnc_tb.dir_banks;
    string       tag = $sformatf("read timing bank %0d", bank);

    $display("%s: cycle %0d +0 DRD of line 0x%07h (slice %0d) issues from slot %0d",
             tag, issued, line, line[3:0], slot);
    $display("%s: cycle %0d +%0d %s takes the request into its input register",
             tag, taken, taken - issued, gaida_dnc_read_timing_pkg::where);
    $display("%s: cycle %0d +%0d the bank's result register loads the entry",
             tag, result, result - issued);
    $display("%s: cycle %0d +%0d the return register of slot %0d loads the entry",
             tag, returned, returned - issued, slot);
    $display("%s: cycle %0d +%0d the dependent bundle issues",
             tag, dependent, dependent - issued);

    if (bank != home)
      gaida_dnc_tb.fail($sformatf("read timing: line 0x%07h reached bank %0d, not bank %0d",
                                  line, bank, home));
    check("request taken by the bank", taken, TAKEN);
    check("result register loaded", result, RESULT);
    check("return register loaded", returned, RETURNED);
    check("dependent bundle issued", dependent, DEPENDENT);
    if (bank >= 0)
      timed_bank[bank] = 1'b1;
  endfunction

  always @(negedge clk) begin
    if (rst !== 1'b0) begin
      gaida_dnc_read_timing_pkg::active = 1'b0;
      read_type = '0;
    end else begin
      // The return register shows the entry one cycle after it loads, and
      // the context's next bundle is the one that reads it
      if (gaida_dnc_read_timing_pkg::active) begin
        if (dr_valid[slot] && returned < 0)
          returned = gaida_dnc_tb.cycle - 1;
        if (go && xc == context_id
            && gaida_dnc_tb.cycle > gaida_dnc_read_timing_pkg::issued) begin
          report(gaida_dnc_tb.cycle);
          gaida_dnc_read_timing_pkg::active = 1'b0;
        end
      end

      // A bundle in execute was at read in the previous cycle
      if (go && read_type == T_TIMED) begin
        for (int s = 0; s < 2; s++) begin
          if (dq_valid[s] && x_dir_read[s]) begin
            gaida_dnc_read_timing_pkg::active = 1'b1;
            gaida_dnc_read_timing_pkg::line   = dq_data[s*Q_W +: 26];
            gaida_dnc_read_timing_pkg::issued = gaida_dnc_tb.cycle;
            gaida_dnc_read_timing_pkg::bank   = -1;
            gaida_dnc_read_timing_pkg::taken  = -1;
            gaida_dnc_read_timing_pkg::result = -1;
            context_id = xc;
            slot = s;
            returned = -1;
          end
        end
      end
      read_type = rv ? msg_type(cf_rd_hdr) : 8'h00;
    end
  end

  // The directed run times a read at bank 6, next to the hub, and at bank
  // 3, the farthest. A run that failed earlier has said so already.
  final begin
    if (gaida_dnc_tb.test_name == "directed" && gaida_dnc_tb.errors == 0
        && !(timed_bank[3] && timed_bank[6])) begin
      $display("ERROR cycle %0d (end): read timing: no timed read at bank 3 or at bank 6",
               gaida_dnc_tb.cycle);
      $display("BENCH FAIL");
    end
  end

endmodule

bind issue gaida_dnc_read_probe u_read_probe (.*);

module gaida_dnc_bank_probe
  import gaida_dnc_tb_pkg::*;
#(
  parameter int BANK = 0
) (
  input logic         clk,
  input logic         rst,
  input logic         req_valid,
  input logic [129:0] req_data,
  input logic         ret_valid,
  input logic [63:0]  ret_data
);

  // The bank instance, for the report
  function automatic string bank_of(string path);
    for (int i = 0; i + 13 <= path.len(); i++)
      if (path.substr(i, i + 12) == ".u_bank_probe")
        return path.substr(0, i - 1);
    return path;
  endfunction

  // The timed read at the bank's request port, and its entry at the
  // result register's output, one cycle after the register loads
  always @(negedge clk) begin
    logic [25:0] line;

    line = gaida_dnc_read_timing_pkg::line;
    if (rst === 1'b0 && gaida_dnc_read_timing_pkg::active) begin
      if (req_valid && req_data[25:0] == line && req_data[27:26] == 2'd0
          && gaida_dnc_read_timing_pkg::taken < 0) begin
        gaida_dnc_read_timing_pkg::taken = gaida_dnc_tb.cycle;
        gaida_dnc_read_timing_pkg::bank  = BANK;
        gaida_dnc_read_timing_pkg::where = bank_of($sformatf("%m"));
      end else if (ret_valid && gaida_dnc_read_timing_pkg::bank == BANK
                   && gaida_dnc_read_timing_pkg::result < 0
                   && ret_data[63:60] == line[3:0] && ret_data[56]
                   && ret_data[55:41] == line_tag(line)) begin
        gaida_dnc_read_timing_pkg::result = gaida_dnc_tb.cycle - 1;
      end
    end
  end

endmodule

bind dir_bank gaida_dnc_bank_probe #(.BANK(BANK)) u_bank_probe (.*);
