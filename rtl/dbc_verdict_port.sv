module dbc_verdict_port
  import dbc_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic [VRD_W-1:0] in_data,

  output logic             vrd_valid,
  output logic [VRD_W-1:0] vrd_data,
  output logic             key_mismatch
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrd_valid <= 1'b0;
      vrd_data <= '0;
    end else begin
      vrd_valid <= in_valid;
      vrd_data <= in_data;
    end
  end

  assign key_mismatch = vrd_valid & (vrd_data[VRD_W-1 -: 4] == ST_KEY_MISMATCH);

endmodule
