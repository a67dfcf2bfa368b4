module dbc_rx_stage
  import dbc_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,

  input  logic            rx_in_valid,
  input  logic [RX_W-1:0] rx_in_data,

  output logic            rx_out_valid,
  output logic [RX_W-1:0] rx_out_data
);

  // rst_n comes straight from the pin, so the stage leaves reset with the parser
  always_ff @(posedge clk) begin
    rx_out_valid <= rst_n & rx_in_valid;
  end

  // no enable and no clock gate: rx_in_valid arrives too late for a gate's enable setup
  always_ff @(posedge clk) begin
    rx_out_data <= rx_in_data;
  end

endmodule
