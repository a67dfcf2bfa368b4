module dbc_reset_pipe
  import dbc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [NUM_BANKS-1:0] bank_init_done,

  output logic                 early_rst_n,
  output logic                 port_rst_n,
  output logic                 north_rst_n,
  output logic                 spine_rst_n,
  output logic                 south_rst_n,
  output logic                 init_done
);

  logic stage_a_n;
  logic stage_b_n;
  logic north_q;
  logic spine_q;
  logic south_q;
  logic init_done_q;

  // stage a at the south edge, stage b at the spine centre
  always_ff @(posedge clk) begin
    stage_a_n <= rst_n;
    stage_b_n <= stage_a_n;
  end

  // stage c, one register per region
  always_ff @(posedge clk) begin
    north_q <= stage_b_n;
    spine_q <= stage_b_n;
    south_q <= stage_b_n;
  end

  // clear on stage b as well, so that a one-cycle reset can't pass on a bank's stale init_done
  always_ff @(posedge clk) begin
    if (!stage_b_n || !spine_q) begin
      init_done_q <= 1'b0;
    end else begin
      init_done_q <= &bank_init_done;
    end
  end

  // the pin holds both handshakes low from the edge that samples it, until stage c and init take over
  assign port_rst_n = rst_n & stage_a_n & stage_b_n;

  assign early_rst_n = stage_b_n;
  assign north_rst_n = north_q;
  assign spine_rst_n = spine_q;
  assign south_rst_n = south_q;
  assign init_done = init_done_q;

endmodule
