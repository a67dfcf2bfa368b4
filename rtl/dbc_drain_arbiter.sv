module dbc_drain_arbiter
  import dbc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic [NUM_BANKS-1:0]                 drn_valid,
  output logic [NUM_BANKS-1:0]                 drn_ready,
  input  logic [NUM_BANKS-1:0][DRN_W-1:0]      drn_data,

  output logic                                 out_valid,
  input  logic                                 out_ready,
  output logic [DRAIN_ENTRY_W-1:0]             out_data
);

  localparam int GROUPS = NUM_BANKS / DRAIN_GROUP;
  localparam int ROW = NUM_BANKS / 2;

  // a group is two neighbouring columns of both rows, so that its stage sits between its four banks
  function automatic int member(input int group, input int index);
    return (index < 2) ? 2 * group + index : ROW + 2 * group + index - 2;
  endfunction

  logic [NUM_BANKS-1:0]                 bank_valid;
  logic [NUM_BANKS-1:0]                 bank_ready;
  logic [NUM_BANKS-1:0][DRN_W-1:0]      bank_data;
  logic [GROUPS-1:0]                    group_valid;
  logic [GROUPS-1:0][DRAIN_ENTRY_W-1:0] group_data;
  logic [GROUPS-1:0]                    root_grant;

  // first stage beside each bank
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    dbc_drain_stage #(.WIDTH(DRN_W)) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (drn_valid[b]),
      .in_ready  (drn_ready[b]),
      .in_data   (drn_data[b]),
      .out_valid (bank_valid[b]),
      .out_ready (bank_ready[b]),
      .out_data  (bank_data[b])
    );
  end

  // groups of four neighbouring banks
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [DRAIN_GROUP-1:0]   request;
    logic [DRAIN_GROUP-1:0]   grant;
    logic                     stage_ready;

    for (genvar i = 0; i < DRAIN_GROUP; i++) begin : g_member
      assign request[i] = bank_valid[member(g, i)];
      assign bank_ready[member(g, i)] = grant[i];
    end

    logic [DRAIN_ENTRY_W-1:0] entry;

    dbc_round_robin #(.N(DRAIN_GROUP)) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (stage_ready),
      .request (request),
      .grant   (grant)
    );

    // add the bank number to form the queue, ahead of the grant multiplexer
    always_comb begin
      logic [DRN_W-1:0]   selected;
      logic [QUEUE_W-1:0] queue;
      selected = '0;
      queue = '0;
      for (int i = 0; i < DRAIN_GROUP; i++) begin
        selected = selected | (bank_data[member(g, i)] & {DRN_W{grant[i]}});
        queue = queue | (queue_of(bank_data[member(g, i)][DRN_QLOCAL_LSB +: QLOCAL_W], BANK_W'(member(g, i))) & {QUEUE_W{grant[i]}});
      end
      entry = '0;
      entry[EGR_QUEUE_LSB +: QUEUE_W] = queue;
      entry[EGR_PIDX_LSB +: PIDX_W] = selected[DRN_PIDX_LSB +: PIDX_W];
      entry[EGR_FUNCTION_LSB +: FUNCTION_W] = selected[DRN_FUNCTION_LSB +: FUNCTION_W];
      entry[EGR_COUNT_LSB +: COUNT_W] = selected[DRN_COUNT_LSB +: COUNT_W];
      entry[EGR_REVOKE_BIT] = selected[DRN_REVOKE_BIT];
      entry[DRAIN_MARKER_BIT] = selected[DRN_MARKER_BIT];
      entry[DRAIN_EXISTED_BIT] = selected[DRN_EXISTED_BIT];
    end

    dbc_drain_stage #(.WIDTH(DRAIN_ENTRY_W)) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (|grant),
      .in_ready  (stage_ready),
      .in_data   (entry),
      .out_valid (group_valid[g]),
      .out_ready (root_grant[g]),
      .out_data  (group_data[g])
    );
  end

  // root at the spine centre, feeding the egress stage
  dbc_round_robin #(.N(GROUPS)) u_root_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .enable  (out_ready),
    .request (group_valid),
    .grant   (root_grant)
  );

  always_comb begin
    out_data = '0;
    for (int g = 0; g < GROUPS; g++) begin
      out_data = out_data | (group_data[g] & {DRAIN_ENTRY_W{root_grant[g]}});
    end
  end

  assign out_valid = |root_grant;

endmodule
