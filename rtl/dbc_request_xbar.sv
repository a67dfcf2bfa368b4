module dbc_request_xbar
  import dbc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic [NUM_PORTS-1:0][NUM_BANKS-1:0]  head_request,
  input  logic [NUM_PORTS-1:0][QLOCAL_W-1:0]   head_qlocal,
  input  doorbell_t [NUM_PORTS-1:0]            head_doorbell,
  output logic [NUM_PORTS-1:0]                 pop,

  input  logic [NUM_BANKS-1:0]                 command_request,
  input  logic [1:0]                           command_op,
  input  logic [QLOCAL_W-1:0]                  command_qlocal,
  input  doorbell_t                            command_fields,
  output logic                                 command_accept,

  input  logic [NUM_BANKS-1:0]                 bank_ready,
  output logic [NUM_BANKS-1:0]                 bank_valid,
  output logic [NUM_BANKS-1:0]                 bank_command,
  output logic [NUM_BANKS-1:0][1:0]            bank_op,
  output logic [NUM_BANKS-1:0][1:0]            bank_port,
  output logic [NUM_BANKS-1:0][QLOCAL_W-1:0]   bank_qlocal,
  output doorbell_t [NUM_BANKS-1:0]            bank_doorbell
);

  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] port_grant;
  logic [NUM_BANKS-1:0] command_grant;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [NUM_PORTS-1:0] port_request;

    for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
      assign port_request[p] = head_request[p][b];
    end

    // the register command has priority over doorbells
    assign command_grant[b] = command_request[b] & bank_ready[b];

    dbc_round_robin #(.N(NUM_PORTS)) u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .enable  (bank_ready[b] & ~command_request[b]),
      .request (port_request),
      .grant   (port_grant[b])
    );

    // multiplexer beside the bank
    always_comb begin
      bank_doorbell[b] = command_fields & {$bits(doorbell_t){command_grant[b]}};
      bank_qlocal[b] = command_qlocal & {QLOCAL_W{command_grant[b]}};
      bank_port[b] = '0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        bank_doorbell[b] = bank_doorbell[b] | (head_doorbell[p] & {$bits(doorbell_t){port_grant[b][p]}});
        bank_qlocal[b] = bank_qlocal[b] | (head_qlocal[p] & {QLOCAL_W{port_grant[b][p]}});
        bank_port[b] = bank_port[b] | (2'(p) & {2{port_grant[b][p]}});
      end
    end

    assign bank_valid[b] = command_grant[b] | (|port_grant[b]);
    assign bank_command[b] = command_grant[b];
    assign bank_op[b] = command_op & {2{command_grant[b]}};
  end

  // pops
  always_comb begin
    pop = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      pop = pop | port_grant[b];
    end
  end

  assign command_accept = |command_grant;

endmodule
