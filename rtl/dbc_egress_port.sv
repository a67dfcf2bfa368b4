module dbc_egress_port
  import dbc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     in_valid,
  output logic                     in_ready,
  input  logic [DRAIN_ENTRY_W-1:0] in_data,

  output logic                     egr_valid,
  input  logic                     egr_ready,
  output logic [EGR_W-1:0]         egr_data,

  output logic                     revoke_done,
  output logic                     revoke_existed
);

  logic                     head_valid;
  logic                     head_ready;
  logic [DRAIN_ENTRY_W-1:0] head;
  logic                     head_marker;
  logic                     done_q;
  logic                     existed_q;

  // markers leave the head without a transfer
  assign head_marker = head[DRAIN_MARKER_BIT];
  assign head_ready = head_marker | egr_ready;

  // egr_data comes straight from the head register, which is reset so the pins are defined in reset
  dbc_drain_stage #(.WIDTH(DRAIN_ENTRY_W), .RESET_DATA(1'b1)) u_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head)
  );

  assign egr_valid = head_valid & ~head_marker;
  assign egr_data = {{(EGR_W - EGR_REVOKE_BIT - 1){1'b0}}, head[EGR_REVOKE_BIT:0]};

  // end of revoke: a marker at the head, or a flagged doorbell on acceptance
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= head_valid & (head_marker | (head[EGR_REVOKE_BIT] & egr_ready));
    end
  end

  always_ff @(posedge clk) begin
    existed_q <= head[DRAIN_EXISTED_BIT];
  end

  assign revoke_done = done_q;
  assign revoke_existed = existed_q;

endmodule
