module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0] raddr_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic wen_in,
  input  logic ren_in,
  input  logic wclk,
  input  logic rclk
);

  logic [63:0] memory [128];
  logic collision;

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // the macro leaves a read of the word written on the same edge undefined. Such a
  // read returns the old word inverted, so that a missing bypass shows up as wrong
  // data rather than X. The check takes wen_in at a read edge as a write on that edge,
  // which holds because rclk and wclk are gated copies of one clock and the write gate
  // passes every edge at which wen_in is high.
  assign collision = wen_in & (waddr_in == raddr_in);

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (collision) begin
        rdata_out <= ~memory[raddr_in];
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
