module dbc_ingress_port
  import dbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 ready_rst_n,
  input  logic                 scan_en,
  input  logic                 init_done,

  input  logic                 ing_valid,
  output logic                 ing_ready,
  input  logic [DB_W-1:0]      ing_data,

  input  logic                 credit,
  output logic                 push,
  output logic [NUM_BANKS-1:0] push_request,
  output logic [QLOCAL_W-1:0]  push_qlocal,
  output doorbell_t            push_doorbell
);

  localparam int CREDIT_W = $clog2(FIFO_DEPTH + 1);

  logic                accept;
  logic [QUEUE_W-1:0]  queue;
  logic                reserved_set;
  logic                out_of_range;
  doorbell_t           doorbell;
  logic [NUM_BANKS-1:0] request;
  logic [CREDIT_W-1:0] credits_q;
  logic [CREDIT_W-1:0] credits_next;
  logic                ready_q;
  logic                valid_q;
  logic                data_clk;

  assign accept = ing_valid & ready_q;

  // field decode and checks
  assign queue = ing_data[DB_QUEUE_LSB +: QUEUE_W];
  assign reserved_set = |ing_data[DB_W-1:DB_RESERVED_LSB];
  assign out_of_range = {1'b0, queue} >= (QUEUE_W + 1)'(NUM_QUEUES);

  assign doorbell.malformed = reserved_set | out_of_range;
  assign doorbell.pidx = ing_data[DB_PIDX_LSB +: PIDX_W];
  assign doorbell.key = ing_data[DB_KEY_LSB +: KEY_W];
  assign doorbell.function_id = ing_data[DB_FUNCTION_LSB +: FUNCTION_W];
  assign doorbell.domain = ing_data[DB_DOMAIN_LSB +: DOMAIN_W];
  assign doorbell.peer = ing_data[DB_PEER_LSB +: PEER_W];
  assign doorbell.queue = queue;


  // credits for the ingress fifo
  assign credits_next = credits_q - CREDIT_W'(accept) + CREDIT_W'(credit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= CREDIT_W'(FIFO_DEPTH);
    end else begin
      credits_q <= credits_next;
    end
  end

  // ready, low from the edge that samples the reset pin
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= init_done & (credits_next != '0);
    end
  end

  assign ing_ready = ready_q;

  // ingress register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= accept;
    end
  end

  dbc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    push_doorbell <= doorbell;
  end

  // bank select and local queue from the registered queue, since the modulo and
  // the division do not fit behind the input budget
  always_comb begin
    request = '0;
    request[bank_of(push_doorbell.queue)] = 1'b1;
  end

  assign push_request = request;
  assign push_qlocal = qlocal_of(push_doorbell.queue);

  assign push = valid_q;

endmodule
