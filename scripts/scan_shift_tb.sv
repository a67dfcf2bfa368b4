`ifndef SCAN_TOP
`define SCAN_TOP inkberry_dbc
`endif

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam int PATTERN_BITS = 96;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // shift at 100 MHz
  always #5 clk = ~clk;

  `SCAN_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int longest = 0;
  int errors = 0;
  int checked = 0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      for (int b = 0; b < PATTERN_BITS; b += 32)
        pattern[c][b +: 32] = $urandom;
      pattern[c][7:0] = 8'b0011_0101;
      if (CHAIN_LENGTH[c] > longest)
        longest = CHAIN_LENGTH[c];
    end

    // bit k enters at the edge that ends shift cycle k and leaves scan_out after CHAIN_LENGTH edges
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] <= cycle < PATTERN_BITS ? pattern[c][cycle] : 1'b0;
      @(posedge clk);
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        int bit_out;
        logic expected;
        bit_out = cycle + 1 - CHAIN_LENGTH[c];
        if (bit_out < 0 || bit_out >= PATTERN_BITS)
          continue;
        expected = pattern[c][bit_out] ^ CHAIN_INVERTS[c];
        checked++;
        if (scan_out[c] !== expected) begin
          errors++;
          if (errors <= 20)
            $error("chain %0d, bit %0d after %0d edges: scan_out %b, expected %b", c, bit_out, cycle + 1,
                   scan_out[c], expected);
        end
      end
    end

    for (int c = 0; c < CHAINS; c++)
      $display("chain %0d: %0d flip-flops, %s", c, CHAIN_LENGTH[c], CHAIN_INVERTS[c] ? "inverting" : "not inverting");
    if (errors != 0 || checked != CHAINS * PATTERN_BITS)
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d bits wrong", errors, checked);
    $display("SCAN SHIFT PASS: %0d bits through %0d chains", checked, CHAINS);
    $finish;
  end

endmodule
