// ---------------------------------------------------------------------------
// dir_bank_tb.sv  Unit testbench of one directory bank
// ---------------------------------------------------------------------------

module dir_bank_tb;

  import dnc_pkg::*;
  import dir_ref_pkg::*;

  parameter int BANK      = 5;
  parameter int DIR_BANKS = 16;
  parameter int SEED      = 1;

  logic              clk;
  logic              rst;
  logic              req_valid;
  logic [DREQ_W-1:0] req_data;
  logic              nearly_full;
  logic              ret_valid;
  logic [63:0]       ret_data;
  logic              walk_done;
  logic              unc_event;
  logic [8:0]        unc_where;
  logic [15:0]       cnt_corr;
  logic [15:0]       cnt_unc;
  logic              cnt_clear;

  dir_bank #(
    .BANK      (BANK),
    .DIR_BANKS (DIR_BANKS)
  ) dut (
    .clk         (clk),
    .rst         (rst),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .nearly_full (nearly_full),
    .ret_valid   (ret_valid),
    .ret_data    (ret_data),
    .walk_done   (walk_done),
    .unc_event   (unc_event),
    .unc_where   (unc_where),
    .cnt_corr    (cnt_corr),
    .cnt_unc     (cnt_unc),
    .cnt_clear   (cnt_clear)
  );

  always #5 clk = ~clk;

  // -------------------------------------------------------------------------
  // Scoreboard
  // -------------------------------------------------------------------------

  typedef struct {
    int          due;
    logic [63:0] data;
  } result_t;

  typedef struct {
    int         due;
    logic [8:0] where;
  } event_t;

  dir_model    model;
  result_t     results [$];
  event_t      events [$];
  int          cycle;
  int          errors;
  int          checked;
  int          full_cycles;
  int          grants;
  int          release_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  // Results and error events are due four cycles after the grant
  // A run that stops making progress fails
  always @(negedge clk) begin
    if (cycle > 400000) begin
      $fatal(1, "FAIL dir_bank_tb: no end after %0d cycles", cycle);
    end
  end

  // No control output is unknown once reset has been applied
  always @(negedge clk) begin
    if (cycle > 2 && $isunknown({nearly_full, ret_valid, walk_done, unc_event, cnt_corr, cnt_unc})) begin
      fail("unknown control output");
    end
  end

  always @(negedge clk) begin
    if (!rst) begin
      if (results.size() > 0 && results[0].due == cycle) begin
        if (!ret_valid) begin
          fail("result missing");
        end else if (ret_data !== results[0].data) begin
          fail($sformatf("result %h, expected %h", ret_data, results[0].data));
        end
        checked++;
        void'(results.pop_front());
      end else if (ret_valid) begin
        fail("result not expected");
      end
      if (events.size() > 0 && events[0].due == cycle) begin
        if (!unc_event || unc_where !== events[0].where) begin
          fail($sformatf("error event %b %h, expected %h", unc_event, unc_where, events[0].where));
        end
        void'(events.pop_front());
      end else if (unc_event) begin
        fail("error event not expected");
      end
      if (nearly_full) begin
        full_cycles++;
      end
    end
  end

  // The testbench plays the hub: it grants nothing while nearly_full is set
  task automatic send(input logic [DREQ_W-1:0] request);
    logic [63:0] result;
    logic [8:0]  where;
    bit          unc_seen;

    while (nearly_full) begin
      @(negedge clk);
    end
    req_valid = 1'b1;
    req_data  = request;
    grants++;
    if (model.access(request, result, unc_seen, where)) begin
      results.push_back('{due: cycle + 4, data: result});
    end
    if (unc_seen) begin
      events.push_back('{due: cycle + 4, where: where});
    end
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
    end
  endtask

  task automatic settle();
    idle(12);
    if (cnt_corr !== 16'(model.corrected[BANK]) || cnt_unc !== 16'(model.uncorrectable[BANK])) begin
      fail($sformatf("counters %0d %0d, expected %0d %0d", cnt_corr, cnt_unc,
                     model.corrected[BANK], model.uncorrectable[BANK]));
    end
  endtask

  // -------------------------------------------------------------------------
  // Request builders
  // -------------------------------------------------------------------------

  function automatic logic [3:0] slice_for(input logic high);
    return model.slice_of(BANK, high);
  endfunction

  // Tag bit 14 is line bit 3, so it must name a slice of this bank
  function automatic logic [14:0] legal(input logic [14:0] tag);
    return {slice_for(tag[14])[3], tag[13:0]};
  endfunction

  function automatic logic [25:0] line_for(input logic [14:0] tag, input logic [7:0] set);
    return make_line(tag[13:0], set, slice_for(tag[14]));
  endfunction

  function automatic logic [DREQ_W-1:0] read_req(input logic [14:0] tag, input logic [7:0] set);
    return make_request(DOP_READ, line_for(tag, set), 1'b0, 4'h0, 1'b0, '0, '0);
  endfunction

  function automatic logic [DREQ_W-1:0] write_req(
    input logic [14:0] tag,
    input logic [7:0]  set,
    input logic        way,
    input logic [3:0]  fields,
    input logic        limit,
    input logic [55:0] entry,
    input logic [31:0] smask
  );
    return make_request(DOP_WRITE, line_for(tag, set), way, fields, limit, {8'h00, entry}, smask);
  endfunction

  function automatic logic [DREQ_W-1:0] raw_read_req(input logic [7:0] set, input logic way);
    return make_request(DOP_RAW_READ, {14'd0, set, 4'(BANK)}, way, 4'h0, 1'b0, '0, '0);
  endfunction

  function automatic logic [DREQ_W-1:0] raw_write_req(input logic [7:0] set, input logic way, input logic [63:0] word);
    return make_request(DOP_RAW_WRITE, {14'd0, set, 4'(BANK)}, way, 4'h0, 1'b0, word, '0);
  endfunction

  function automatic logic [55:0] random_entry(input logic [14:0] tag);
    return make_entry(tag, 2'($urandom_range(0, 3)), 7'($urandom), $urandom);
  endfunction

  // Planted error: flips of `count` distinct bits of a clean word
  function automatic logic [63:0] damaged(input logic [55:0] entry, input int count);
    logic [63:0] word;
    int          first;
    int          second;

    word   = model.codeword(entry);
    first  = $urandom_range(0, 63);
    second = (first + $urandom_range(1, 63)) % 64;
    if (count >= 1) begin
      word[first] = ~word[first];
    end
    if (count >= 2) begin
      word[second] = ~word[second];
    end
    return word;
  endfunction

  // -------------------------------------------------------------------------
  // Tests
  // -------------------------------------------------------------------------

  task automatic test_walk();
    int start;

    start = release_cycle;
    while (!walk_done) begin
      if (!nearly_full) begin
        fail("nearly_full low during the walk");
      end
      @(negedge clk);
    end
    if (cycle - start != 256) begin
      fail($sformatf("walk took %0d cycles", cycle - start));
    end
    $display("walk: done %0d cycles after reset", cycle - start);
    for (int s = 0; s < 256; s++) begin
      send(raw_read_req(8'(s), 1'b0));
      send(raw_read_req(8'(s), 1'b1));
    end
    send(read_req(15'h1234, 8'h00));
    settle();
  endtask

  // A write followed by a read of the same entry after 0 to 6 idle cycles
  task automatic test_forwarding();
    logic [14:0] tag;
    logic [7:0]  set;
    logic [55:0] entry;

    for (int gap = 0; gap <= 6; gap++) begin
      for (int kind = 0; kind < 6; kind++) begin
        set   = 8'(16 + gap * 8 + kind);
        tag   = legal(15'($urandom));
        entry = make_entry(tag, ST_S, 7'd3, 32'h0000_0011);
        send(write_req(tag, set, 1'b1, 4'hF, 1'b0, entry, '0));
        idle(8);
        case (kind)
          0: send(write_req(tag, set, 1'b1, 4'b0010, 1'b0, make_entry('0, ST_O, '0, '0), '0));
          1: send(write_req(tag, set, 1'b1, 4'b0100, 1'b0, make_entry('0, '0, 7'h55, '0), '0));
          2: send(write_req(tag, set, 1'b1, 4'b1000, 1'b1, make_entry('0, '0, '0, 32'hFFFF_0000), 32'h00F0_0F01));
          3: send(write_req(tag, set, 1'b1, 4'hF, 1'b0, random_entry(tag), '0));
          4: send(raw_write_req(set, 1'b1, damaged(random_entry(tag), 1)));
          default: send(raw_write_req(set, 1'b1, model.codeword(random_entry(tag))));
        endcase
        idle(gap);
        send(read_req(tag, set));
        send(raw_read_req(set, 1'b1));
        send(read_req(tag, set));
        idle(8);
      end
    end

    // Back-to-back writes to one entry, each followed by reads
    set = 8'd200;
    tag = 15'h0ABC;
    for (int step = 0; step < 40; step++) begin
      send(write_req(tag, set, 1'(step % 2), 4'hF, 1'b0, random_entry(tag), '0));
      send(write_req(tag, set, 1'(step % 2), 4'b1000, 1'b1, random_entry(tag), $urandom));
      send(read_req(tag, set));
      send(raw_read_req(set, 1'(step % 2)));
    end
    settle();
    $display("forwarding: gaps 0 to 6 done");
  endtask

  // Writes to one bank on every cycle that the flag allows
  task automatic test_full_buffer();
    int start;
    int first_full;
    int sent;

    start      = cycle;
    first_full = full_cycles;
    sent       = 0;
    for (int step = 0; step < 400; step++) begin
      logic [7:0] set;

      set = 8'($urandom_range(0, 255));
      if (step % 5 == 4) begin
        send(read_req(15'($urandom_range(0, 3)), set));
      end else begin
        send(write_req(15'($urandom_range(0, 3)), set, 1'($urandom), 4'($urandom), 1'($urandom), random_entry('0), $urandom));
      end
      sent++;
    end
    $display("full buffer: %0d requests in %0d cycles, nearly_full in %0d", sent, cycle - start, full_cycles - first_full);
    if (full_cycles == first_full) begin
      fail("nearly_full never rose");
    end
    settle();
  endtask

  task automatic test_scrub();
    logic [14:0] tag;
    logic [55:0] entry;
    int          previous;

    for (int trial = 0; trial < 64; trial++) begin
      logic [7:0] set;

      set    = 8'(trial);
      tag    = legal(15'($urandom));
      entry  = make_entry(tag, ST_S, '0, 32'(trial + 1));
      previous = model.corrected[BANK];
      send(raw_write_req(set, 1'(trial % 2), damaged(entry, 1)));
      idle(6);
      send(read_req(tag, set));
      idle(8);
      send(raw_read_req(set, 1'(trial % 2)));
      if (model.corrected[BANK] != previous + 1) begin
        fail("model did not count the scrub");
      end
      if (model.mem[BANK][set][trial % 2] !== model.codeword(entry)) begin
        fail("model did not scrub");
      end
    end
    settle();
    $display("scrub: %0d corrected errors counted", cnt_corr);
  endtask

  task automatic test_poison();
    logic [14:0] tag;
    logic [55:0] entry;
    logic [63:0] planted;
    logic [7:0]  set;

    for (int trial = 0; trial < 16; trial++) begin
      set     = 8'(100 + trial);
      tag     = legal(15'($urandom));
      entry   = make_entry(tag, ST_O, 7'd9, '0);
      planted = damaged(entry, 2);
      send(raw_write_req(set, 1'b0, planted));
      idle(trial % 4);

      // A masked write leaves the poisoned word as it was
      send(write_req(tag, set, 1'b0, 4'b0010, 1'b0, make_entry('0, ST_S, '0, '0), '0));
      idle(trial % 3);
      send(read_req(tag, set));
      send(raw_read_req(set, 1'b0));
      if (model.mem[BANK][set][0] !== planted) begin
        fail("model wrote a poisoned way");
      end

      // Only a full write clears it
      send(write_req(tag, set, 1'b0, 4'hF, 1'b0, entry, '0));
      idle(trial % 2);
      send(read_req(tag, set));
      send(raw_read_req(set, 1'b0));
    end
    settle();
    $display("poison: %0d uncorrectable errors counted", cnt_unc);
  endtask

  // Random traffic on a few sets and tags, all operations mixed
  task automatic test_random(input int count);
    logic [7:0]  sets [4];
    logic [14:0] tags [3];

    for (int k = 0; k < 4; k++) begin
      sets[k] = 8'($urandom);
    end
    for (int k = 0; k < 3; k++) begin
      tags[k] = legal(15'($urandom));
    end
    for (int step = 0; step < count; step++) begin
      logic [7:0]  set;
      logic [14:0] tag;
      int          pick;

      set  = sets[$urandom_range(0, 3)];
      tag  = tags[$urandom_range(0, 2)];
      pick = $urandom_range(0, 99);
      if (pick < 40) begin
        send(read_req(tag, set));
      end else if (pick < 65) begin
        send(write_req(tag, set, 1'($urandom), 4'($urandom), 1'($urandom), random_entry(tag), $urandom));
      end else if (pick < 75) begin
        send(write_req(tag, set, 1'($urandom), 4'hF, 1'b0, random_entry(tag), $urandom));
      end else if (pick < 85) begin
        send(raw_read_req(set, 1'($urandom)));
      end else begin
        send(raw_write_req(set, 1'($urandom), damaged(random_entry(tag), $urandom_range(0, 3) == 0 ? $urandom_range(1, 2) : 0)));
      end
      if ($urandom_range(0, 3) == 0) begin
        idle($urandom_range(1, 5));
      end
    end
    settle();
    $display("random: %0d requests", count);
  endtask

  // Counter saturation and clear
  task automatic test_counters();
    logic [14:0] tag;
    logic [7:0]  set;

    set = 8'd250;
    tag = 15'h0123;
    cnt_clear = 1'b1;
    @(negedge clk);
    cnt_clear = 1'b0;
    model.corrected[BANK]     = 0;
    model.uncorrectable[BANK] = 0;
    send(raw_write_req(set, 1'b1, damaged(make_entry(tag, ST_S, '0, 32'h1), 2)));
    for (int step = 0; step < 65540; step++) begin
      send(read_req(tag, set));
    end
    settle();
    if (cnt_unc !== 16'hFFFF) begin
      fail($sformatf("uncorrectable counter %h, not saturated", cnt_unc));
    end
    cnt_clear = 1'b1;
    @(negedge clk);
    cnt_clear = 1'b0;
    model.corrected[BANK]     = 0;
    model.uncorrectable[BANK] = 0;
    settle();
    $display("counters: saturated and cleared");
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    void'($urandom(SEED));
    model     = new(DIR_BANKS);
    clk       = 1'b0;
    rst       = 1'b1;
    req_valid = 1'b0;
    req_data  = '0;
    cnt_clear = 1'b0;
    cycle     = 0;
    errors    = 0;
    checked   = 0;
    full_cycles = 0;
    grants    = 0;
    idle(4);
    rst           = 1'b0;
    release_cycle = cycle;

    test_walk();
    test_forwarding();
    test_full_buffer();
    test_scrub();
    test_poison();
    test_random(20000);
    test_counters();

    for (int s = 0; s < 256; s++) begin
      send(raw_read_req(8'(s), 1'b0));
      send(raw_read_req(8'(s), 1'b1));
    end
    settle();

    if (results.size() != 0) begin
      fail("results outstanding at the end");
    end
    if (errors == 0) begin
      $display("PASS dir_bank_tb: bank %0d of %0d, %0d results checked, %0d requests", BANK, DIR_BANKS, checked, grants);
    end else begin
      $fatal(1, "FAIL dir_bank_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
