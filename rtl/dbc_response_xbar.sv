module dbc_response_xbar
  import dbc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [NUM_BANKS-1:0]             bank_vrd_valid,
  input  logic [NUM_BANKS-1:0][1:0]        bank_vrd_port,
  input  logic [NUM_BANKS-1:0][VRD_W-1:0]  bank_vrd_data,

  output logic [NUM_PORTS-1:0]             port_valid,
  output logic [NUM_PORTS-1:0][VRD_W-1:0]  port_data
);

  logic [NUM_PORTS-1:0]            valid_next;
  logic [NUM_PORTS-1:0][VRD_W-1:0] data_next;
  logic [NUM_PORTS-1:0]            valid_q;
  logic [NUM_PORTS-1:0][VRD_W-1:0] data_q;

  // at most one bank answers a port in a cycle, because every bank has the same depth
  always_comb begin
    logic select;
    valid_next = '0;
    data_next = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        select = bank_vrd_valid[b] & (bank_vrd_port[b] == 2'(p));
        valid_next[p] = valid_next[p] | select;
        data_next[p] = data_next[p] | (bank_vrd_data[b] & {VRD_W{select}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= data_next;
  end

  assign port_valid = valid_q;
  assign port_data = data_q;

endmodule
