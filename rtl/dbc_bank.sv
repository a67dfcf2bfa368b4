module dbc_bank
  import dbc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic scan_in,
  output logic scan_out,
  input  logic req_valid,
  input  logic req_command,
  input  logic [1:0] req_op,
  input  logic req_malformed,
  input  logic [1:0] req_port,
  input  logic [QUEUE_W-1:0] req_queue,
  input  logic [QLOCAL_W-1:0] req_qlocal,
  input  logic [PEER_W-1:0] req_peer,
  input  logic [DOMAIN_W-1:0] req_domain,
  input  logic [FUNCTION_W-1:0] req_function,
  input  logic [KEY_W-1:0] req_key,
  input  logic [PIDX_W-1:0] req_pidx,
  output logic req_ready,
  output logic vrd_valid,
  output logic [1:0] vrd_port,
  output logic [VRD_W-1:0] vrd_data,
  output logic cmd_done,
  output logic [3:0] cmd_status,
  output logic drn_valid,
  output logic [DRN_W-1:0] drn_data,
  input  logic drn_ready,
  output logic init_done
);

  logic reset;
  logic accept;
  logic issue_wanted;
  logic credit_available;
  logic [QLOCAL_W-1:0] issue_qlocal;

  logic init_write;
  logic [7:0] init_set;
  logic key_write;
  logic [SET_W-1:0] key_write_set;
  logic [SET_W-1:0] key_read_set;
  logic [KEY_WAYS-1:0] way_valid;
  logic [KEY_WAYS-1:0] way_match;

  logic flush_wait;
  logic [QLOCAL_W-1:0] flush_qlocal;
  logic flush_existed;

  logic stage5_accept;
  logic base_pending;
  logic push_possible;
  logic push_valid;
  logic [DRN_W-1:0] push_data;
  logic drain_pop;

  // scan chain is stitched in layout
  assign scan_out = 1'b0;

  assign accept = req_valid & req_ready;

  // bank input register
  logic stage3_valid;
  logic [1:0] stage3_kind;
  logic [1:0] idle_kind;
  logic [1:0] request_kind;
  logic stage3_clk;
  logic [QLOCAL_W-1:0] stage3_qlocal;
  logic [QUEUE_W-1:0] stage3_queue;
  logic stage3_malformed;
  logic [1:0] stage3_port;
  logic [1:0] stage3_op;
  logic [PEER_W-1:0] stage3_peer;
  logic [DOMAIN_W-1:0] stage3_domain;
  logic [FUNCTION_W-1:0] stage3_function;
  logic [KEY_W-1:0] stage3_key;
  logic [PIDX_W-1:0] stage3_pidx;

  // both outcomes are ready before req_valid, which only selects between them
  assign idle_kind = flush_wait ? BANK_FLUSH : BANK_TAKE;
  assign request_kind = req_command ? BANK_COMMAND : BANK_LOOKUP;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage3_valid <= 1'b0;
      stage3_kind <= BANK_LOOKUP;
    end else begin
      stage3_valid <= accept | issue_wanted;
      stage3_kind <= accept ? request_kind : idle_kind;
    end
  end

  // req_valid arrives late in the cycle, so the gate opens on the registered ready instead
  dbc_clock_gate u_stage3_gate (
    .clk(clk),
    .enable(req_ready | issue_wanted | reset),
    .test_enable(scan_en),
    .gated_clk(stage3_clk)
  );

  // takes and flushes carry only their qlocal, the queue is kept for the verdict
  always_ff @(posedge stage3_clk) begin
    stage3_qlocal <= accept ? req_qlocal : issue_qlocal;
    stage3_queue <= req_queue;
    stage3_malformed <= req_malformed;
    stage3_port <= req_port;
    stage3_op <= req_op;
    stage3_peer <= req_peer;
    stage3_domain <= req_domain;
    stage3_function <= req_function;
    stage3_key <= req_key;
    stage3_pidx <= req_pidx;
  end

  // stage 4
  logic stage4_valid;
  logic [1:0] stage4_kind;
  logic stage4_clk;
  logic stage4_key_clk;
  logic stage4_key_load;
  logic [QLOCAL_W-1:0] stage4_qlocal;
  logic [QUEUE_W-1:0] stage4_queue;
  logic stage4_malformed;
  logic [1:0] stage4_port;
  logic [1:0] stage4_op;
  logic [PIDX_W-1:0] stage4_pidx;
  logic [PEER_W-1:0] stage4_peer;
  logic [DOMAIN_W-1:0] stage4_domain;
  logic [FUNCTION_W-1:0] stage4_function;
  logic [KEY_W-1:0] stage4_key;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage4_valid <= 1'b0;
      stage4_kind <= BANK_LOOKUP;
    end else begin
      stage4_valid <= stage3_valid;
      stage4_kind <= stage3_kind;
    end
  end

  dbc_clock_gate u_stage4_gate (
    .clk(clk),
    .enable(stage3_valid | reset),
    .test_enable(scan_en),
    .gated_clk(stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_qlocal <= stage3_qlocal;
    stage4_malformed <= stage3_malformed;
    stage4_port <= stage3_port;
    stage4_op <= stage3_op;
    stage4_pidx <= stage3_pidx;
  end

  // key fields and the verdict's queue load only for lookups and commands. A command
  // builds its key RAM write from them in cycle 5, and no request can reload them before then.
  assign stage4_key_load = stage3_valid & ((stage3_kind == BANK_LOOKUP) | (stage3_kind == BANK_COMMAND));

  dbc_clock_gate u_stage4_key_gate (
    .clk(clk),
    .enable(stage4_key_load | reset),
    .test_enable(scan_en),
    .gated_clk(stage4_key_clk)
  );

  always_ff @(posedge stage4_key_clk) begin
    stage4_queue <= stage3_queue;
    stage4_peer <= stage3_peer;
    stage4_domain <= stage3_domain;
    stage4_function <= stage3_function;
    stage4_key <= stage3_key;
  end

  // stage 5
  logic stage5_valid;
  logic [1:0] stage5_kind;
  logic stage5_clk;
  logic [QLOCAL_W-1:0] stage5_qlocal;
  logic [QUEUE_W-1:0] stage5_queue;
  logic [1:0] stage5_port;
  logic [1:0] stage5_op;
  logic [PIDX_W-1:0] stage5_pidx;
  logic [FUNCTION_W-1:0] stage5_function;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage5_valid <= 1'b0;
      stage5_kind <= BANK_LOOKUP;
    end else begin
      stage5_valid <= stage4_valid;
      stage5_kind <= stage4_kind;
    end
  end

  dbc_clock_gate u_stage5_gate (
    .clk(clk),
    .enable(stage4_valid | reset),
    .test_enable(scan_en),
    .gated_clk(stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    stage5_qlocal <= stage4_qlocal;
    stage5_queue <= stage4_queue;
    stage5_port <= stage4_port;
    stage5_op <= stage4_op;
    stage5_pidx <= stage4_pidx;
    stage5_function <= stage4_function;
  end

  // units
  dbc_bank_admin u_admin (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset),
    .accept(accept),
    .req_command(req_command),
    .stage3_valid(stage3_valid),
    .stage3_kind(stage3_kind),
    .stage4_valid(stage4_valid),
    .stage4_kind(stage4_kind),
    .stage4_peer(stage4_peer),
    .stage4_domain(stage4_domain),
    .stage4_function(stage4_function),
    .stage4_key(stage4_key),
    .stage5_valid(stage5_valid),
    .stage5_kind(stage5_kind),
    .stage5_op(stage5_op),
    .stage5_qlocal(stage5_qlocal),
    .way_valid(way_valid),
    .way_match(way_match),
    .key_read_set(key_read_set),
    .issue_wanted(issue_wanted),
    .credit_available(credit_available),
    .req_ready(req_ready),
    .init_write(init_write),
    .init_set(init_set),
    .init_done(init_done),
    .key_write(key_write),
    .key_write_set(key_write_set),
    .cmd_done(cmd_done),
    .cmd_status(cmd_status),
    .flush_wait(flush_wait),
    .flush_qlocal(flush_qlocal),
    .flush_existed(flush_existed)
  );

  dbc_bank_lookup u_lookup (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .stage3_valid(stage3_valid),
    .stage3_kind(stage3_kind),
    .stage3_malformed(stage3_malformed),
    .stage3_qlocal(stage3_qlocal),
    .stage3_peer(stage3_peer),
    .stage4_valid(stage4_valid),
    .stage4_kind(stage4_kind),
    .stage4_malformed(stage4_malformed),
    .stage4_qlocal(stage4_qlocal),
    .stage4_peer(stage4_peer),
    .stage4_domain(stage4_domain),
    .stage4_function(stage4_function),
    .stage4_key(stage4_key),
    .stage5_valid(stage5_valid),
    .stage5_kind(stage5_kind),
    .stage5_qlocal(stage5_qlocal),
    .stage5_queue(stage5_queue),
    .stage5_port(stage5_port),
    .init_write(init_write),
    .init_set(init_set),
    .key_write(key_write),
    .key_write_set(key_write_set),
    .base_pending(base_pending),
    .key_read_set(key_read_set),
    .way_valid(way_valid),
    .way_match(way_match),
    .stage5_accept(stage5_accept),
    .vrd_valid(vrd_valid),
    .vrd_port(vrd_port),
    .vrd_data(vrd_data)
  );

  dbc_bank_state u_state (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .accept(accept),
    .stage3_valid(stage3_valid),
    .stage3_kind(stage3_kind),
    .stage3_malformed(stage3_malformed),
    .stage3_address(stage3_qlocal[QLOCAL_W-1:1]),
    .stage4_valid(stage4_valid),
    .stage4_kind(stage4_kind),
    .stage4_malformed(stage4_malformed),
    .stage4_address(stage4_qlocal[QLOCAL_W-1:1]),
    .stage5_valid(stage5_valid),
    .stage5_kind(stage5_kind),
    .stage5_qlocal(stage5_qlocal),
    .stage5_pidx(stage5_pidx),
    .stage5_function(stage5_function),
    .stage5_accept(stage5_accept),
    .flush_wait(flush_wait),
    .flush_qlocal(flush_qlocal),
    .flush_existed(flush_existed),
    .init_write(init_write),
    .init_address(init_set[STATE_ADDR_W-1:0]),
    .drain_pop(drain_pop),
    .issue_wanted(issue_wanted),
    .credit_available(credit_available),
    .issue_qlocal(issue_qlocal),
    .base_pending(base_pending),
    .push_possible(push_possible),
    .push_valid(push_valid),
    .push_data(push_data)
  );

  dbc_bank_drain u_drain (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .push_possible(push_possible),
    .push_valid(push_valid),
    .push_data(push_data),
    .drn_ready(drn_ready),
    .drn_valid(drn_valid),
    .drn_data(drn_data),
    .drain_pop(drain_pop)
  );

endmodule
