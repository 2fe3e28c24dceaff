// ---------------------------------------------------------------------------
// periph_mesh_tx_tb.sv  Mesh transmit order, data flits and credits
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module periph_mesh_tx_tb;

  import dnc_pkg::*;

  localparam int MESSAGES = 500;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;

  logic         rst_north;
  logic         rst_centre;
  logic         rst_bank;
  logic         rst_south;
  logic         rst_fabric;
  logic         core_ready;

  logic         mesh_tx_hdr_valid;
  logic [127:0] mesh_tx_hdr;
  logic [1:0]   mesh_tx_hdr_credit = '0;
  logic         mesh_tx_dat_valid;
  logic [255:0] mesh_tx_dat;
  logic         mesh_tx_dat_credit = 1'b0;

  logic         push_valid = 1'b0;
  logic [127:0] push_hdr = '0;
  logic         push_data = 1'b0;
  logic [5:0]   push_buf = '0;
  logic [1:0]   room;
  logic         park_valid = 1'b0;
  logic [127:0] park_hdr = '0;
  logic [5:0]   park_buf = '0;
  logic         park_ready;
  logic         rd_valid;
  logic [5:0]   rd_buf;
  logic         rd_half;
  logic         rd_ready = 1'b0;
  logic [255:0] rd_data = '0;
  logic         done_valid;
  logic [5:0]   done_buf;

  always #0.4165 clk = ~clk;

  rst_tree #(
    .DIR_BANKS (8)
  ) u_rst (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (clk),
    .hresetn    (rst_n),
    .walk_done  (8'hff),
    .rst_north  (rst_north),
    .rst_centre (rst_centre),
    .rst_bank   (rst_bank),
    .rst_south  (rst_south),
    .rst_fabric (rst_fabric),
    .core_ready (core_ready)
  );

  mesh_tx dut (
    .clk                (clk),
    .rst                (rst_north),
    .mesh_tx_hdr_valid  (mesh_tx_hdr_valid),
    .mesh_tx_hdr        (mesh_tx_hdr),
    .mesh_tx_hdr_credit (mesh_tx_hdr_credit),
    .mesh_tx_dat_valid  (mesh_tx_dat_valid),
    .mesh_tx_dat        (mesh_tx_dat),
    .mesh_tx_dat_credit (mesh_tx_dat_credit),
    .push_valid         (push_valid),
    .push_hdr           (push_hdr),
    .push_data          (push_data),
    .push_buf           (push_buf),
    .room               (room),
    .park_valid         (park_valid),
    .park_hdr           (park_hdr),
    .park_buf           (park_buf),
    .park_ready         (park_ready),
    .rd_valid           (rd_valid),
    .rd_buf             (rd_buf),
    .rd_half            (rd_half),
    .rd_ready           (rd_ready),
    .rd_data            (rd_data),
    .done_valid         (done_valid),
    .done_buf           (done_buf)
  );

  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // A bench that hangs fails
  initial begin
    #200_000;
    $display("FAIL periph_mesh_tx_tb: time-out");
    $fatal(1);
  end

  function automatic logic [255:0] flit(logic [5:0] b, bit half);
    return {32{b, 1'b0, half}};
  endfunction

  // -------------------------------------------------------------------------
  // Sources: send and parked replies
  // -------------------------------------------------------------------------

  // Message n carries its number in txn_id and line, so every header is
  // unique. Each accepted header is added to its class order as it enters.

  typedef struct {
    logic [127:0] hdr;
    bit           data;
    logic [5:0]   buf_id;
  } msg_t;

  msg_t class_order [2][$];
  int   pushed = 0;
  int   parked = 0;
  int   accepted = 0;
  bit   sources_on = 1'b0;

  function automatic logic [127:0] header(int n, bit cls, bit data);
    logic [127:0] h;
    h = {$urandom, $urandom, $urandom, $urandom};
    h[H_TYPE +: 8]      = {cls, data, 6'd0};
    h[H_TXN +: 8]       = 8'(n);
    h[H_LINE +: LINE_W] = LINE_W'(n);
    return h;
  endfunction

  // A send enters its queue one cycle after the push, behind a parked
  // reply taken in that cycle
  bit   late_push = 1'b0;
  msg_t late_msg;

  always @(posedge clk) begin
    if (!rst_north) begin
      if (park_valid && park_ready) begin
        class_order[1].push_back('{park_hdr, 1'b1, park_buf});
        parked++;
      end
      if (late_push) begin
        class_order[late_msg.hdr[H_TYPE + T_CLASS]].push_back(late_msg);
      end
      late_push = push_valid;
      if (push_valid) begin
        if (!room[push_hdr[H_TYPE + T_CLASS]]) fail("push without room");
        late_msg = '{push_hdr, push_data, push_buf};
        pushed++;
      end
    end
  end

  int serial = 0;

  always @(negedge clk) begin
    push_valid = 1'b0;
    if (sources_on && serial < MESSAGES) begin
      bit cls;
      cls = $urandom % 2;
      if (room[cls] === 1'b1 && ($urandom % 3) != 0) begin
        push_valid = 1'b1;
        push_data  = ($urandom % 2) == 0;
        push_buf   = 6'($urandom);
        push_hdr   = header(serial, cls, push_data);
        serial++;
      end
    end
    // A parked reply stays offered until it is taken
    if (park_valid && park_ready) park_valid = 1'b0;
    if (!park_valid && sources_on && serial < MESSAGES && ($urandom % 4) == 0) begin
      park_valid = 1'b1;
      park_buf   = 6'($urandom);
      park_hdr   = header(serial, 1'b1, 1'b1);
      serial++;
    end
  end

  // -------------------------------------------------------------------------
  // Line buffer read port
  // -------------------------------------------------------------------------

  // Data is valid in the cycle after the grant, and junk otherwise
  int reads = 0;

  always @(posedge clk) begin
    if (rd_valid && rd_ready) begin
      rd_data <= flit(rd_buf, rd_half);
      reads++;
    end else begin
      rd_data <= {8{32'hdeadbeef}};
    end
  end

  always @(negedge clk) begin
    rd_ready = ($urandom % 3) != 0;
  end

  // -------------------------------------------------------------------------
  // Mesh stop
  // -------------------------------------------------------------------------

  // Four header entries of each class and four data entries. Each gives
  // its credit back a random time after it fills, and the first credits
  // are given in the first four cycles after the mesh stop leaves reset.

  int      free_hdr [2] = '{0, 0};
  int      free_dat = 0;
  int      hold_hdr [2][$];
  int      hold_dat [$];
  int      sent_hdr [2] = '{0, 0};
  int      flits = 0;
  int      flit_phase = 0;
  msg_t    data_order [$];
  msg_t    current;
  int      done_expect [$];
  bit      first_done = 1'b0;
  bit      hold_credits = 1'b1;

  always @(posedge clk) begin
    if (!rst_north) begin
      if (mesh_tx_hdr_valid === 1'b1) begin
        msg_t expect_msg;
        bit   cls;
        cls = mesh_tx_hdr[H_TYPE + T_CLASS];
        if (free_hdr[cls] == 0) fail($sformatf("class %0d header sent without credit", cls));
        free_hdr[cls]--;
        hold_hdr[cls].push_back(2 + $urandom % 6);
        if (class_order[cls].size() == 0) begin
          fail("header that was never pushed");
        end else begin
          expect_msg = class_order[cls].pop_front();
          if (expect_msg.hdr !== mesh_tx_hdr) fail($sformatf("class %0d header out of order", cls));
          if (expect_msg.data) begin
            data_order.push_back(expect_msg);
            done_expect.push_back(expect_msg.buf_id);
          end
        end
        sent_hdr[cls]++;
      end else if (mesh_tx_hdr_valid !== 1'b0) begin
        fail("unknown header valid");
      end

      if (mesh_tx_dat_valid === 1'b1) begin
        if (free_dat == 0) fail("data flit sent without credit");
        free_dat--;
        hold_dat.push_back(2 + $urandom % 6);
        if (flit_phase == 0) begin
          if (data_order.size() == 0) begin
            fail("data flit ahead of its header");
          end else begin
            current = data_order.pop_front();
          end
        end
        if (mesh_tx_dat !== flit(current.buf_id, flit_phase[0])) fail($sformatf("flit %0d of buffer %0d wrong", flit_phase, current.buf_id));
        flit_phase = 1 - flit_phase;
        flits++;
      end else if (mesh_tx_dat_valid !== 1'b0) begin
        fail("unknown data valid");
      end

      if (done_valid === 1'b1) begin
        if (done_expect.size() == 0) fail("done without a line");
        else if (done_expect.pop_front() != done_buf) fail("done for the wrong buffer");
      end
    end
  end

  always @(negedge clk) begin
    if (first_done && !hold_credits) begin
      mesh_tx_hdr_credit = '0;
      mesh_tx_dat_credit = 1'b0;
      begin
        for (int k = 0; k < 2; k++) begin
          for (int i = 0; i < hold_hdr[k].size(); i++) hold_hdr[k][i]--;
          if (hold_hdr[k].size() > 0 && hold_hdr[k][0] <= 0) begin
            void'(hold_hdr[k].pop_front());
            mesh_tx_hdr_credit[k] = 1'b1;
            free_hdr[k]++;
          end
        end
        foreach (hold_dat[i]) hold_dat[i]--;
        if (hold_dat.size() > 0 && hold_dat[0] <= 0) begin
          void'(hold_dat.pop_front());
          mesh_tx_dat_credit = 1'b1;
          free_dat++;
        end
      end
    end
  end

  // Round robin: when both classes can leave, the class that lost last
  // time goes
  int  both_count = 0;
  bit  last_pick;

  always @(posedge clk) begin
    if (!rst_north && dut.both) begin
      if (both_count > 0 && dut.pick == last_pick) fail("class picked twice in a row while both could go");
      last_pick = dut.pick;
      both_count++;
    end
  end

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------

  initial begin
    repeat (6) @(negedge clk);

    // The first credits come in the first four cycles out of reset
    rst_n = 1'b1;
    for (int c = 0; c < 4; c++) begin
      mesh_tx_hdr_credit = 2'b11;
      mesh_tx_dat_credit = 1'b1;
      free_hdr[0]++;
      free_hdr[1]++;
      free_dat++;
      @(negedge clk);
    end
    mesh_tx_hdr_credit = '0;
    mesh_tx_dat_credit = 1'b0;
    first_done = 1'b1;

    // Hold the sources until the credits of the first cycles are in, so
    // the first headers show whether all four of each were counted
    repeat (8) @(negedge clk);
    for (int k = 0; k < 2; k++) begin
      if (dut.hdr_credit_q[k] != 4'd4) fail($sformatf("class %0d counted %0d of the first four credits", k, dut.hdr_credit_q[k]));
    end
    if (dut.dat_credit_q != 4'd4) fail($sformatf("data counted %0d of the first four credits", dut.dat_credit_q));
    sources_on = 1'b1;

    // With no credit returned, exactly the first four of each kind leave
    repeat (60) @(negedge clk);
    if (sent_hdr[0] != 4 || sent_hdr[1] != 4) fail($sformatf("%0d and %0d headers left on the first credits", sent_hdr[0], sent_hdr[1]));
    if (flits != 4) fail($sformatf("%0d flits left on the first credits", flits));
    hold_credits = 1'b0;

    fork
      begin
        wait (serial == MESSAGES && sent_hdr[0] + sent_hdr[1] == MESSAGES && data_order.size() == 0 && flit_phase == 0);
        repeat (60) @(negedge clk);
      end
      begin
        repeat (30000) @(negedge clk);
        fail("messages did not drain");
      end
    join_any

    if (class_order[0].size() != 0 || class_order[1].size() != 0) fail("headers left in the queues");
    if (done_expect.size() != 0) fail("lines without done");
    for (int k = 0; k < 2; k++) begin
      if (dut.hdr_credit_q[k] != 4'd4) fail($sformatf("class %0d ends with %0d credits", k, dut.hdr_credit_q[k]));
    end
    if (dut.dat_credit_q != 4'd4) fail($sformatf("data ends with %0d credits", dut.dat_credit_q));
    $display("headers %0d + %0d, parked %0d, flits %0d, reads %0d, both classes ready %0d times",
             sent_hdr[0], sent_hdr[1], parked, flits, reads, both_count);
    if (both_count < 10) fail("both classes were rarely ready together");
    if (flits != reads) fail("flits and reads differ");
    if (errors == 0) begin
      $display("PASS periph_mesh_tx_tb");
    end else begin
      $display("FAIL periph_mesh_tx_tb: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
