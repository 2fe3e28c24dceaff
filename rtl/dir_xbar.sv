// ---------------------------------------------------------------------------
// dir_xbar.sv  Directory hub: request registers, arbiters, return select
// ---------------------------------------------------------------------------

module dir_xbar
  import dnc_pkg::*;
#(
  parameter int DIR_BANKS = 16
) (
  input  logic                        clk,
  input  logic                        rst,

  // Requesters: slot 0, slot 1, prefetch, configuration
  input  logic [3:0]                  dq_valid,
  input  logic [4*DREQ_W-1:0]         dq_data,
  output logic [3:0]                  dq_ready,
  output logic [3:0]                  dq_grant,
  output logic [3:0]                  dr_valid,
  output logic [255:0]                dr_data,

  // Banks
  output logic [DIR_BANKS-1:0]        bq_valid,
  output logic [DIR_BANKS*DREQ_W-1:0] bq_data,
  input  logic [DIR_BANKS-1:0]        b_nearly_full,
  input  logic [DIR_BANKS-1:0]        b_ret_valid,
  input  logic [DIR_BANKS*64-1:0]     b_ret_data
);

  localparam int NB = DIR_BANKS;
  localparam int RQ = 4;

  // -------------------------------------------------------------------------
  // Hub request registers
  // -------------------------------------------------------------------------

  logic [RQ-1:0]     hub_valid;
  logic [DREQ_W-1:0] hub_data [RQ];
  logic [NB-1:0]     hub_bank [RQ];
  logic [3:0]        target   [RQ];
  logic [RQ-1:0]     load;
  logic [RQ-1:0]     stay;

  assign load = dq_valid & dq_ready;
  assign stay = hub_valid & ~dq_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      hub_valid <= '0;
    end else begin
      hub_valid <= load | stay;
    end
  end

  // The bank is decoded as the request loads, to keep it out of the grant path.
  //
  // The raw bit of the operation is fixed by the requester: only the
  // configuration requester issues raw operations, and it issues nothing
  // else. The prefetch only reads. Those bits are driven behind the
  // register, because a flop that holds a constant is removed by synthesis
  // and then has no partner in the netlist for the sign-off's rtl check.
  localparam int UPPER = DREQ_W - Q_OP - 2;

  for (genvar r = 0; r < RQ; r++) begin : g_hub
    logic [NB-1:0]    bank_next;
    logic [UPPER-1:0] upper;
    logic [Q_OP-1:0]  lower;
    logic             write;

    for (genvar b = 0; b < NB; b++) begin : g_bank
      assign bank_next[b] = ({1'b0, dq_data[r*DREQ_W + Q_LINE +: 4]} % 5'(NB)) == 5'(b);
    end

    cg_reg #(
      .WIDTH (NB + UPPER + Q_OP)
    ) u_data (
      .clk     (clk),
      .en      (load[r]),
      .d       ({bank_next, dq_data[r*DREQ_W + Q_OP + 2 +: UPPER], dq_data[r*DREQ_W +: Q_OP]}),
      .q       ({hub_bank[r], upper, lower})
    );

    if (r == RQ_PREFETCH) begin : g_read
      assign write = 1'b0;

      a_read_only : assert property (@(posedge clk) disable iff (rst !== 1'b0)
        dq_valid[r] |-> !dq_data[r*DREQ_W + Q_OP]);
    end else begin : g_op
      cg_reg #(
        .WIDTH (1)
      ) u_op (
        .clk     (clk),
        .en      (load[r]),
        .d       (dq_data[r*DREQ_W + Q_OP]),
        .q       (write)
      );
    end

    assign hub_data[r] = {upper, 1'(r == RQ_CONFIG), write, lower};

    a_fixed_raw : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      dq_valid[r] |-> dq_data[r*DREQ_W + Q_OP + 1] == 1'(r == RQ_CONFIG));

    assign target[r] = 4'({1'b0, hub_data[r][Q_LINE +: 4]} % 5'(NB));
  end

  // Relative age: older[i][j] is set while request i was loaded before j
  logic [RQ-1:0] older [RQ];

  for (genvar i = 0; i < RQ; i++) begin : g_age_row
    for (genvar j = 0; j < RQ; j++) begin : g_age
      if (i == j) begin : g_self
        assign older[i][j] = 1'b0;
      end else begin : g_pair
        logic earlier;

        always_ff @(posedge clk) begin
          if (rst) begin
            earlier <= 1'b0;
          end else if (load[i]) begin
            earlier <= 1'b0;
          end else if (load[j]) begin
            earlier <= stay[i];
          end
        end

        assign older[i][j] = earlier;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Bank arbiters: oldest first, round robin among equal ages
  // -------------------------------------------------------------------------

  logic [RQ-1:0] win   [NB];
  logic [RQ-1:0] grant [NB];

  for (genvar b = 0; b < NB; b++) begin : g_arb
    logic [RQ-1:0] request;
    logic [1:0]    pointer;
    logic [1:0]    winner;

    // A request wins unless a competitor is older, or of the same age and
    // ahead of it in round robin order from the pointer
    for (genvar r = 0; r < RQ; r++) begin : g_req
      logic [RQ-1:0] beaten;

      for (genvar j = 0; j < RQ; j++) begin : g_rival
        if (j == r) begin : g_self
          assign beaten[j] = 1'b0;
        end else begin : g_other
          logic ahead;

          assign ahead     = (2'(j) - pointer) < (2'(r) - pointer);
          assign beaten[j] = request[j] & (older[j][r] | (~older[r][j] & ahead));
        end
      end

      assign request[r] = hub_valid[r] & hub_bank[r][b];
      assign win[b][r]  = request[r] & ~|beaten;
    end

    always_comb begin
      winner = '0;
      for (int r = 0; r < RQ; r++) begin
        if (win[b][r]) begin
          winner = 2'(r);
        end
      end
    end

    // A bank with a nearly full write buffer is skipped for the cycle
    assign grant[b]    = win[b] & {RQ{~b_nearly_full[b]}};
    assign bq_valid[b] = |grant[b];

    always_ff @(posedge clk) begin
      if (rst) begin
        pointer <= 2'd0;
      end else if (bq_valid[b]) begin
        pointer <= winner + 2'd1;
      end
    end

    // The data follow the winner, since a skipped bank ignores them
    always_comb begin
      bq_data[b*DREQ_W +: DREQ_W] = '0;
      for (int r = 0; r < RQ; r++) begin
        bq_data[b*DREQ_W +: DREQ_W] = bq_data[b*DREQ_W +: DREQ_W] | ({DREQ_W{win[b][r]}} & hub_data[r]);
      end
    end
  end

  always_comb begin
    dq_grant = '0;
    for (int b = 0; b < NB; b++) begin
      dq_grant = dq_grant | grant[b];
    end
  end

  assign dq_ready = ~hub_valid | dq_grant;

  // -------------------------------------------------------------------------
  // Return select by the grant delayed four cycles
  // -------------------------------------------------------------------------

  logic [RQ-1:0] late_valid [3];
  logic [3:0]    late_bank  [3][RQ];
  logic [NB-1:0] select     [RQ];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int d = 0; d < 3; d++) begin
        late_valid[d] <= '0;
      end
      for (int r = 0; r < RQ; r++) begin
        select[r] <= '0;
      end
    end else begin
      late_valid[0] <= dq_grant;
      late_valid[1] <= late_valid[0];
      late_valid[2] <= late_valid[1];
      for (int r = 0; r < RQ; r++) begin
        for (int b = 0; b < NB; b++) begin
          select[r][b] <= late_valid[2][r] & (late_bank[2][r] == 4'(b));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RQ; r++) begin
      late_bank[0][r] <= target[r];
      late_bank[1][r] <= late_bank[0][r];
      late_bank[2][r] <= late_bank[1][r];
    end
  end

  // Return registers
  for (genvar r = 0; r < RQ; r++) begin : g_ret
    logic        found;
    logic [63:0] word;

    always_comb begin
      found = 1'b0;
      word  = '0;
      for (int b = 0; b < NB; b++) begin
        found = found | (select[r][b] & b_ret_valid[b]);
        word  = word | ({64{select[r][b]}} & b_ret_data[b*64 +: 64]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        dr_valid[r] <= 1'b0;
      end else begin
        dr_valid[r] <= found;
      end
    end

    cg_reg #(
      .WIDTH (64)
    ) u_ret (
      .clk     (clk),
      .en      (|select[r]),
      .d       (word),
      .q       (dr_data[r*64 +: 64])
    );
  end

endmodule
