module dbc_round_robin #(
  parameter int N = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  localparam int INDEX_W = $clog2(N);

  logic [INDEX_W-1:0] last_q;
  logic [INDEX_W-1:0] last_next;

  // first requester after the last one granted
  always_comb begin
    logic found;
    logic [INDEX_W-1:0] candidate;
    grant = '0;
    last_next = last_q;
    found = 1'b0;
    for (int offset = 1; offset <= N; offset++) begin
      candidate = INDEX_W'((int'(last_q) + offset) % N);
      if (enable && request[candidate] && !found) begin
        grant[candidate] = 1'b1;
        last_next = candidate;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= INDEX_W'(N - 1);
    end else begin
      last_q <= last_next;
    end
  end

endmodule
