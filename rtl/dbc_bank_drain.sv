module dbc_bank_drain
  import dbc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic push_possible,
  input  logic push_valid,
  input  logic [DRN_W-1:0] push_data,
  input  logic drn_ready,
  output logic drn_valid,
  output logic [DRN_W-1:0] drn_data,
  output logic drain_pop
);

  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [DRAIN_DEPTH-1:0] entry_valid;
  logic [DRAIN_DEPTH-1:0][DRN_W-1:0] entries;

  assign drn_valid = entry_valid[read_pointer];
  assign drn_data = entries[read_pointer];
  assign drain_pop = drn_valid & drn_ready;

  // an entry's gate opens for every take or flush in cycle 5, since the forwarded
  // pending flag comes too late for the enable. The credits keep that entry free.
  for (genvar slot = 0; slot < DRAIN_DEPTH; slot++) begin : g_entry
    logic entry_clk;
    logic [DRN_W-1:0] entry_data;

    dbc_clock_gate u_gate (
      .clk(clk),
      .enable((push_possible & (write_pointer == 2'(slot))) | reset),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= push_data;
    end

    assign entries[slot] = entry_data;

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[slot] <= 1'b0;
      end else if (push_valid & (write_pointer == 2'(slot))) begin
        entry_valid[slot] <= 1'b1;
      end else if (drain_pop & (read_pointer == 2'(slot))) begin
        entry_valid[slot] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(push_valid);
      read_pointer <= read_pointer + 2'(drain_pop);
    end
  end

endmodule
