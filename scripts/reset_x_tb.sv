`ifndef RESET_X_TOP
`define RESET_X_TOP inkberry_dbc
`endif

module reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 8;
  localparam int INIT_LIMIT = 300;

  // first cycle with each output at its reset value, counted from the first cycle with rst_n low
  localparam int READY_FROM = 3;
  localparam int ACK_FROM = 3;
  localparam int VERDICT_FROM = 4;
  localparam int EGRESS_FROM = 4;
  localparam int RECEIVE_FROM = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.3545 clk = ~clk;

  // A scan-inserted netlist selects every flip-flop's input by scan_en, so there it is held low as in the
  // functional mode. Elsewhere it only reaches the clock gates' test enables and stays unknown.
`ifdef SCAN_ENABLE_LOW
  logic scan_en = 1'b0;
`else
  logic scan_en = 1'bx;
`endif
  logic [dbc_pkg::SCAN_CHAINS-1:0] scan_in = 'x;
  logic [3:0] ing_valid = 'x;
  logic [511:0] ing_data = 'x;
  logic egr_ready = 1'bx;
  logic reg_req = 1'bx;
  logic reg_write = 1'bx;
  logic [3:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic rx_in_valid = 1'bx;
  logic [575:0] rx_in_data = 'x;

  logic [dbc_pkg::SCAN_CHAINS-1:0] scan_out;
  logic [3:0] ing_ready;
  logic [3:0] vrd_valid;
  logic [63:0] vrd_data;
  logic egr_valid;
  logic [63:0] egr_data;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic rx_out_valid;
  logic [575:0] rx_out_data;

  `RESET_X_TOP dut (.*);

  int cycle = 0;
  int errors = 0;
  int ready_cycle = -1;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic expect_low(string name, logic [3:0] value, int from, int last);
    if (cycle < from || cycle > last)
      return;
    if ($isunknown(value)) begin
      errors++;
      $error("cycle %0d: %s is unknown (%b)", cycle, name, value);
    end else if (value != '0 && name != "ing_ready") begin
      errors++;
      $error("cycle %0d: %s is %b during reset or init", cycle, name, value);
    end
  endtask

  // outputs are sampled in the middle of each cycle
  always @(negedge clk) begin
    int init_end;

    if (ready_cycle < 0 && cycle >= RESET_CYCLES && ing_ready === 4'hf)
      ready_cycle = cycle;
    init_end = ready_cycle < 0 ? RESET_CYCLES + INIT_LIMIT : ready_cycle;

    expect_low("ing_ready", ing_ready, READY_FROM, init_end);
    expect_low("vrd_valid", vrd_valid, VERDICT_FROM, init_end);
    expect_low("egr_valid", egr_valid, EGRESS_FROM, init_end);

    // an acknowledge may come in the cycle that ing_ready rises, for a request that is unknown here
    expect_low("reg_ack", reg_ack, ACK_FROM, init_end - 1);

    // once rst_n is high, rx_out_valid follows rx_in_valid, which is unknown here
    expect_low("rx_out_valid", rx_out_valid, RECEIVE_FROM, RESET_CYCLES);

    if (ready_cycle < 0 && ing_ready !== 4'h0 && !$isunknown(ing_ready)) begin
      errors++;
      $error("cycle %0d: ing_ready is %b before init has finished on every port", cycle, ing_ready);
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;

    wait (ready_cycle >= 0 || cycle > RESET_CYCLES + INIT_LIMIT);
    @(negedge clk);
    if (ready_cycle < 0) begin
      errors++;
      $error("ing_ready not high %0d cycles after reset ended", INIT_LIMIT);
    end else begin
      $display("rst_n high from cycle %0d, ing_ready high from cycle %0d, package of %0d banks and %0d scan chains",
               RESET_CYCLES, ready_cycle, dbc_pkg::NUM_BANKS, dbc_pkg::SCAN_CHAINS);
    end

    if (errors != 0)
      $fatal(1, "RESET X FAIL: %0d errors", errors);
    $display("RESET X PASS: no control output unknown from its reset cycle to the end of init (cycle %0d)",
             ready_cycle);
    $finish;
  end

endmodule
