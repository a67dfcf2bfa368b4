module dbc_drain_stage #(
  parameter int WIDTH = 8,
  parameter bit RESET_DATA = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] head_data_q;
  logic [WIDTH-1:0] spare_data_q;
  logic             ready_q;
  logic             push;
  logic             pop;
  logic             head_load;
  logic             spare_load;
  logic             head_clk;
  logic             spare_clk;

  assign push = in_valid & ready_q;
  assign pop = head_valid_q & out_ready;

  // the head is refilled from the spare entry first, then from the input
  assign head_load = (~head_valid_q | pop) & (spare_valid_q | push);
  assign spare_load = push & head_valid_q & ~pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_valid_q <= (head_valid_q & ~pop) | spare_valid_q | push;
      spare_valid_q <= (spare_valid_q & ~pop) | spare_load;
      ready_q <= ~((spare_valid_q & ~pop) | spare_load);
    end
  end

  dbc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  dbc_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge head_clk) begin
    if (RESET_DATA && !rst_n) begin
      head_data_q <= '0;
    end else begin
      head_data_q <= spare_valid_q ? spare_data_q : in_data;
    end
  end

  always_ff @(posedge spare_clk) begin
    spare_data_q <= in_data;
  end

  assign in_ready = ready_q;
  assign out_valid = head_valid_q;
  assign out_data = head_data_q;

endmodule
