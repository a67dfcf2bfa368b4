module inkberry_dbc
  import dbc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  output logic [SCAN_CHAINS-1:0]      scan_out,

  input  logic [NUM_PORTS-1:0]        ing_valid,
  output logic [NUM_PORTS-1:0]        ing_ready,
  input  logic [NUM_PORTS*DB_W-1:0]   ing_data,

  output logic [NUM_PORTS-1:0]        vrd_valid,
  output logic [NUM_PORTS*VRD_W-1:0]  vrd_data,

  output logic                        egr_valid,
  input  logic                        egr_ready,
  output logic [EGR_W-1:0]            egr_data,

  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [REG_ADDR_W-1:0]       reg_addr,
  input  logic [REG_DATA_W-1:0]       reg_wdata,
  output logic                        reg_ack,
  output logic [REG_DATA_W-1:0]       reg_rdata,

  input  logic                        rx_in_valid,
  input  logic [RX_W-1:0]             rx_in_data,
  output logic                        rx_out_valid,
  output logic [RX_W-1:0]             rx_out_data
);

  logic early_rst_n;
  logic port_rst_n;
  logic north_rst_n;
  logic spine_rst_n;
  logic south_rst_n;
  logic init_done;

  logic [NUM_PORTS-1:0]                push;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] push_request;
  logic [NUM_PORTS-1:0][QLOCAL_W-1:0]  push_qlocal;
  doorbell_t [NUM_PORTS-1:0]           push_doorbell;
  logic [NUM_PORTS-1:0]                credit;
  logic [NUM_PORTS-1:0]                pop;
  logic [NUM_PORTS-1:0][NUM_BANKS-1:0] head_request;
  logic [NUM_PORTS-1:0][QLOCAL_W-1:0]  head_qlocal;
  doorbell_t [NUM_PORTS-1:0]           head_doorbell;

  logic [NUM_BANKS-1:0]                command_request;
  logic [1:0]                          command_op;
  logic [QLOCAL_W-1:0]                 command_qlocal;
  doorbell_t                           command_fields;
  logic                                command_accept;

  logic [NUM_BANKS-1:0]                req_valid;
  logic [NUM_BANKS-1:0]                req_command;
  logic [NUM_BANKS-1:0][1:0]           req_op;
  logic [NUM_BANKS-1:0][1:0]           req_port;
  logic [NUM_BANKS-1:0][QLOCAL_W-1:0]  req_qlocal;
  doorbell_t [NUM_BANKS-1:0]           req_doorbell;
  logic [NUM_BANKS-1:0]                req_ready;

  logic [NUM_BANKS-1:0]                bank_vrd_valid;
  logic [NUM_BANKS-1:0][1:0]           bank_vrd_port;
  logic [NUM_BANKS-1:0][VRD_W-1:0]     bank_vrd_data;
  logic [NUM_BANKS-1:0]                cmd_done;
  logic [NUM_BANKS-1:0][3:0]           cmd_status;
  logic [NUM_BANKS-1:0]                drn_valid;
  logic [NUM_BANKS-1:0]                drn_ready;
  logic [NUM_BANKS-1:0][DRN_W-1:0]     drn_data;
  logic [NUM_BANKS-1:0]                bank_init_done;

  logic [NUM_PORTS-1:0]                response_valid;
  logic [NUM_PORTS-1:0][VRD_W-1:0]     response_data;
  logic [NUM_PORTS-1:0]                port_key_mismatch;

  logic                                drain_valid;
  logic                                drain_ready;
  logic [DRAIN_ENTRY_W-1:0]            drain_data;
  logic                                revoke_done;
  logic                                revoke_existed;

  // reset tree and init
  dbc_reset_pipe u_reset_pipe (
    .clk            (clk),
    .rst_n          (rst_n),
    .bank_init_done (bank_init_done),
    .early_rst_n    (early_rst_n),
    .port_rst_n     (port_rst_n),
    .north_rst_n    (north_rst_n),
    .spine_rst_n    (spine_rst_n),
    .south_rst_n    (south_rst_n),
    .init_done      (init_done)
  );

  // ingress ports and fifos
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    dbc_ingress_port u_ingress_port (
      .clk           (clk),
      .rst_n         (north_rst_n),
      .ready_rst_n   (port_rst_n),
      .scan_en       (scan_en),
      .init_done     (init_done),
      .ing_valid     (ing_valid[p]),
      .ing_ready     (ing_ready[p]),
      .ing_data      (ing_data[p*DB_W +: DB_W]),
      .credit        (credit[p]),
      .push          (push[p]),
      .push_request  (push_request[p]),
      .push_qlocal   (push_qlocal[p]),
      .push_doorbell (push_doorbell[p])
    );

    dbc_ingress_fifo u_ingress_fifo (
      .clk           (clk),
      .rst_n         (spine_rst_n),
      .scan_en       (scan_en),
      .push          (push[p]),
      .push_request  (push_request[p]),
      .push_qlocal   (push_qlocal[p]),
      .push_doorbell (push_doorbell[p]),
      .pop           (pop[p]),
      .head_request  (head_request[p]),
      .head_qlocal   (head_qlocal[p]),
      .head_doorbell (head_doorbell[p]),
      .credit        (credit[p])
    );

    dbc_verdict_port u_verdict_port (
      .clk       (clk),
      .rst_n     (north_rst_n),
      .in_valid  (response_valid[p]),
      .in_data   (response_data[p]),
      .vrd_valid (vrd_valid[p]),
      .vrd_data  (vrd_data[p*VRD_W +: VRD_W]),
      .key_mismatch (port_key_mismatch[p])
    );
  end

  // request crossbar
  dbc_request_xbar u_request_xbar (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .head_request    (head_request),
    .head_qlocal     (head_qlocal),
    .head_doorbell   (head_doorbell),
    .pop             (pop),
    .command_request (command_request),
    .command_op      (command_op),
    .command_qlocal  (command_qlocal),
    .command_fields  (command_fields),
    .command_accept  (command_accept),
    .bank_ready      (req_ready),
    .bank_valid      (req_valid),
    .bank_command    (req_command),
    .bank_op         (req_op),
    .bank_port       (req_port),
    .bank_qlocal     (req_qlocal),
    .bank_doorbell   (req_doorbell)
  );

  // banks, each on its own scan chain
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    dbc_bank u_bank (
      .clk           (clk),
      .rst_n         (early_rst_n),
      .scan_en       (scan_en),
      .scan_in       (scan_in[b]),
      .scan_out      (scan_out[b]),
      .req_valid     (req_valid[b]),
      .req_command   (req_command[b]),
      .req_op        (req_op[b]),
      .req_malformed (req_doorbell[b].malformed),
      .req_port      (req_port[b]),
      .req_queue     (req_doorbell[b].queue),
      .req_qlocal    (req_qlocal[b]),
      .req_peer      (req_doorbell[b].peer),
      .req_domain    (req_doorbell[b].domain),
      .req_function  (req_doorbell[b].function_id),
      .req_key       (req_doorbell[b].key),
      .req_pidx      (req_doorbell[b].pidx),
      .req_ready     (req_ready[b]),
      .vrd_valid     (bank_vrd_valid[b]),
      .vrd_port      (bank_vrd_port[b]),
      .vrd_data      (bank_vrd_data[b]),
      .cmd_done      (cmd_done[b]),
      .cmd_status    (cmd_status[b]),
      .drn_valid     (drn_valid[b]),
      .drn_data      (drn_data[b]),
      .drn_ready     (drn_ready[b]),
      .init_done     (bank_init_done[b])
    );
  end

  // top-level chains are stitched in layout
  assign scan_out[SCAN_CHAINS-1:NUM_BANKS] = '0;

  // response crossbar
  dbc_response_xbar u_response_xbar (
    .clk            (clk),
    .rst_n          (spine_rst_n),
    .bank_vrd_valid (bank_vrd_valid),
    .bank_vrd_port  (bank_vrd_port),
    .bank_vrd_data  (bank_vrd_data),
    .port_valid     (response_valid),
    .port_data      (response_data)
  );

  // drain tree and egress
  dbc_drain_arbiter u_drain_arbiter (
    .clk       (clk),
    .rst_n     (spine_rst_n),
    .scan_en   (scan_en),
    .drn_valid (drn_valid),
    .drn_ready (drn_ready),
    .drn_data  (drn_data),
    .out_valid (drain_valid),
    .out_ready (drain_ready),
    .out_data  (drain_data)
  );

  dbc_egress_port u_egress_port (
    .clk            (clk),
    .rst_n          (south_rst_n),
    .scan_en        (scan_en),
    .in_valid       (drain_valid),
    .in_ready       (drain_ready),
    .in_data        (drain_data),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
    .egr_data       (egr_data),
    .revoke_done    (revoke_done),
    .revoke_existed (revoke_existed)
  );

  // register port
  dbc_reg_port u_reg_port (
    .clk             (clk),
    .rst_n           (south_rst_n),
    .ack_rst_n       (port_rst_n),
    .scan_en         (scan_en),
    .init_done       (init_done),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .command_request (command_request),
    .command_op      (command_op),
    .command_qlocal  (command_qlocal),
    .command_fields  (command_fields),
    .command_accept  (command_accept),
    .cmd_done        (cmd_done),
    .cmd_status      (cmd_status),
    .revoke_done     (revoke_done),
    .revoke_existed  (revoke_existed),
    .key_mismatch    (|port_key_mismatch)
  );

  // receive bus stage, reset from the pin
  dbc_rx_stage u_rx_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .rx_in_valid  (rx_in_valid),
    .rx_in_data   (rx_in_data),
    .rx_out_valid (rx_out_valid),
    .rx_out_data  (rx_out_data)
  );

endmodule
