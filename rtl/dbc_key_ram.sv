module dbc_key_ram (
  input  logic clk,
  input  logic scan_en,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic macro_clk;

  // The macro's clock pin draws power on every edge, enabled or not. Unlike the register
  // gates, this enable leaves out the reset, because the macro holds nothing that a reset loads.
  dbc_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(scan_en),
    .gated_clk(macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out(read_data),
    .addr_in(address),
    .we_in(write),
    .wd_in(write_data),
    .clk(macro_clk),
    .ce_in(enable)
  );

endmodule
