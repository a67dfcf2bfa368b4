module dbc_ingress_fifo
  import dbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 push,
  input  logic [NUM_BANKS-1:0] push_request,
  input  logic [QLOCAL_W-1:0]  push_qlocal,
  input  doorbell_t            push_doorbell,

  input  logic                 pop,
  output logic [NUM_BANKS-1:0] head_request,
  output logic [QLOCAL_W-1:0]  head_qlocal,
  output doorbell_t            head_doorbell,

  output logic                 credit
);

  logic [FIFO_DEPTH-1:0] entry_valid_q;
  logic [FIFO_DEPTH-1:0] write_select_q;
  logic [FIFO_DEPTH-1:0] read_select_q;
  logic [FIFO_DEPTH-1:0] request_select_q;
  logic [FIFO_DEPTH-1:0] head_select;
  logic [FIFO_DEPTH-1:0] request_head_select;
  logic [FIFO_DEPTH-1:0][NUM_BANKS-1:0] stored_request;
  logic [FIFO_DEPTH-1:0][QLOCAL_W-1:0] stored_qlocal;
  doorbell_t [FIFO_DEPTH-1:0] stored_doorbell;
  logic credit_q;

  // pointers and entry valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      write_select_q <= FIFO_DEPTH'(1);
      read_select_q <= FIFO_DEPTH'(1);
      request_select_q <= FIFO_DEPTH'(1);
    end else begin
      entry_valid_q <= (entry_valid_q & ~(read_select_q & {FIFO_DEPTH{pop}})) | (write_select_q & {FIFO_DEPTH{push}});
      if (push) begin
        write_select_q <= {write_select_q[FIFO_DEPTH-2:0], write_select_q[FIFO_DEPTH-1]};
      end
      if (pop) begin
        read_select_q <= {read_select_q[FIFO_DEPTH-2:0], read_select_q[FIFO_DEPTH-1]};
        request_select_q <= {request_select_q[FIFO_DEPTH-2:0], request_select_q[FIFO_DEPTH-1]};
      end
    end
  end

  // entries, each behind its own clock gate
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [NUM_BANKS-1:0] request_q;
    logic [QLOCAL_W-1:0] qlocal_q;
    doorbell_t doorbell_q;

    dbc_clock_gate u_gate (
      .clk         (clk),
      .enable      ((push & write_select_q[i]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      request_q <= push_request;
      qlocal_q <= push_qlocal;
      doorbell_q <= push_doorbell;
    end

    assign stored_request[i] = request_q;
    assign stored_qlocal[i] = qlocal_q;
    assign stored_doorbell[i] = doorbell_q;
  end

  // head read, no bypass from the write port
  // The read pointer is kept twice, so that the wide data multiplexer doesn't load the
  // pointer that starts the grant and pop path.
  assign head_select = read_select_q & entry_valid_q;
  assign request_head_select = request_select_q & entry_valid_q;

  always_comb begin
    head_request = '0;
    head_qlocal = '0;
    head_doorbell = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      head_request = head_request | (stored_request[i] & {NUM_BANKS{request_head_select[i]}});
      head_qlocal = head_qlocal | (stored_qlocal[i] & {QLOCAL_W{head_select[i]}});
      head_doorbell = head_doorbell | (stored_doorbell[i] & {$bits(doorbell_t){head_select[i]}});
    end
  end

  // credit return to the north strip
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
    end else begin
      credit_q <= pop;
    end
  end

  assign credit = credit_q;

endmodule
