module dbc_bank_state
  import dbc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic accept,
  input  logic stage3_valid,
  input  logic [1:0] stage3_kind,
  input  logic stage3_malformed,
  input  logic [QUEUE_W-1:0] stage3_queue,
  input  logic stage4_valid,
  input  logic [1:0] stage4_kind,
  input  logic stage4_malformed,
  input  logic [QUEUE_W-1:0] stage4_queue,
  input  logic stage5_valid,
  input  logic [1:0] stage5_kind,
  input  logic [QUEUE_W-1:0] stage5_queue,
  input  logic [PIDX_W-1:0] stage5_pidx,
  input  logic [FUNCTION_W-1:0] stage5_function,
  input  logic stage5_accept,
  input  logic flush_wait,
  input  logic [QLOCAL_W-1:0] flush_qlocal,
  input  logic flush_existed,
  input  logic init_write,
  input  logic [STATE_ADDR_W-1:0] init_address,
  input  logic drain_pop,
  output logic issue_take,
  output logic issue_flush,
  output logic issue_wanted,
  output logic [QLOCAL_W-1:0] issue_qlocal,
  output logic base_pending,
  output logic push_possible,
  output logic push_valid,
  output logic [DRN_W-1:0] push_data
);

  function automatic logic [3:0] first_of_16(input logic [15:0] bits);
    logic [3:0] result;
    result = '0;
    for (int index = 15; index >= 0; index--) begin
      if (bits[index]) begin
        result = 4'(index);
      end
    end
    return result;
  endfunction

  function automatic logic [8:0] first_of_256(input logic [255:0] bits);
    logic [15:0] group_any;
    logic [3:0] group_pick;
    logic [3:0] bit_pick;
    for (int group = 0; group < 16; group++) begin
      group_any[group] = |bits[group*16 +: 16];
    end
    group_pick = first_of_16(group_any);
    bit_pick = first_of_16(bits[group_pick*16 +: 16]);
    return {|group_any, group_pick, bit_pick};
  endfunction

  logic [STATE_ADDR_W-1:0] stage3_address;
  logic [STATE_ADDR_W-1:0] stage4_address;
  logic [QLOCAL_W-1:0] stage5_qlocal;
  logic [STATE_ADDR_W-1:0] stage5_address;
  logic stage3_reads;
  logic stage4_reads;
  logic stage5_writes;
  logic stage5_lookup;
  logic stage5_drain;

  assign stage3_address = STATE_ADDR_W'(qlocal_of(stage3_queue) >> 1);
  assign stage4_address = STATE_ADDR_W'(qlocal_of(stage4_queue) >> 1);
  assign stage5_qlocal = qlocal_of(stage5_queue);
  assign stage5_address = stage5_qlocal[QLOCAL_W-1:1];
  assign stage3_reads = stage3_valid & ((stage3_kind != BANK_COMMAND) & ~((stage3_kind == BANK_LOOKUP) & stage3_malformed));
  assign stage4_reads = stage4_valid & ((stage4_kind != BANK_COMMAND) & ~((stage4_kind == BANK_LOOKUP) & stage4_malformed));
  assign stage5_lookup = stage5_valid & (stage5_kind == BANK_LOOKUP) & stage5_accept;
  assign stage5_drain = stage5_valid & ((stage5_kind == BANK_TAKE) | (stage5_kind == BANK_FLUSH));
  assign stage5_writes = stage5_lookup | stage5_drain;

  // state RAM
  logic [STATE_W-1:0] read_word;
  logic [STATE_W-1:0] merged_word;
  logic ram_write;
  logic [STATE_ADDR_W-1:0] ram_write_address;
  logic [STATE_W-1:0] ram_write_data;

  assign ram_write = init_write | stage5_writes;
  assign ram_write_data = merged_word & {STATE_W{~init_write}};

  always_comb begin
    if (init_write) begin
      ram_write_address = init_address;
    end else begin
      ram_write_address = stage5_address;
    end
  end

  dbc_state_ram u_state_ram (
    .clk(clk),
    .read_enable(stage3_reads),
    .read_address(stage3_address),
    .read_data(read_word),
    .write_enable(ram_write),
    .write_address(ram_write_address),
    .write_data(ram_write_data)
  );

  // words written in the last two cycles, not clock gated because they sit in
  // the cycle-5 loop and wr_d2 must always hold the previous wr_d1
  logic wr_d1_valid;
  logic [STATE_ADDR_W-1:0] wr_d1_address;
  logic [STATE_W-1:0] wr_d1_word;
  logic [STATE_W-1:0] wr_d2_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_d1_valid <= 1'b0;
    end else begin
      wr_d1_valid <= stage5_writes;
    end
    wr_d1_address <= stage5_address;
    wr_d1_word <= merged_word;
    wr_d2_word <= wr_d1_word;
  end

  // forwarding selects, registered in cycle 4
  logic hit1;
  logic hit2;
  logic read_clk;
  logic [STATE_W-1:0] read_word_registered;

  always_ff @(posedge clk) begin
    if (reset) begin
      hit1 <= 1'b0;
      hit2 <= 1'b0;
    end else begin
      hit1 <= stage5_writes & (stage4_address == stage5_address);
      hit2 <= wr_d1_valid & (stage4_address == wr_d1_address);
    end
  end

  dbc_clock_gate u_read_gate (
    .clk(clk),
    .enable(stage4_reads | reset),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word_registered <= read_word;
  end

  // merge in cycle 5
  logic [STATE_W-1:0] base_word;
  logic [HALF_W-1:0] base_half;
  logic [HALF_W-1:0] new_half;
  logic [COUNT_W-1:0] base_count;
  logic [COUNT_W-1:0] next_count;

  always_comb begin
    if (hit1) begin
      base_word = wr_d1_word;
    end else if (hit2) begin
      base_word = wr_d2_word;
    end else begin
      base_word = read_word_registered;
    end
  end

  assign base_half = stage5_qlocal[0] ? base_word[STATE_W-1:HALF_W] : base_word[HALF_W-1:0];
  assign base_pending = base_half[HALF_PENDING_BIT];
  assign base_count = base_half[HALF_COUNT_LSB +: COUNT_W];

  always_comb begin
    if (!base_pending) begin
      next_count = 8'd1;
    end else if (base_count == 8'hff) begin
      next_count = base_count;
    end else begin
      next_count = base_count + 8'd1;
    end
  end

  always_comb begin
    new_half = '0;
    if (stage5_kind == BANK_LOOKUP) begin
      new_half[HALF_PENDING_BIT] = 1'b1;
      new_half[HALF_COUNT_LSB +: COUNT_W] = next_count;
      new_half[HALF_FUNCTION_LSB +: FUNCTION_W] = stage5_function;
      new_half[HALF_PIDX_LSB +: PIDX_W] = stage5_pidx;
    end else begin
      new_half[HALF_FUNCTION_LSB +: FUNCTION_W] = base_half[HALF_FUNCTION_LSB +: FUNCTION_W];
      new_half[HALF_PIDX_LSB +: PIDX_W] = base_half[HALF_PIDX_LSB +: PIDX_W];
    end
  end

  always_comb begin
    merged_word = base_word;
    if (stage5_qlocal[0]) begin
      merged_word[STATE_W-1:HALF_W] = new_half;
    end else begin
      merged_word[HALF_W-1:0] = new_half;
    end
  end

  // drain push
  logic credit_return;

  assign push_possible = stage5_drain;
  assign push_valid = stage5_drain & ((stage5_kind == BANK_FLUSH) | base_pending);
  assign credit_return = stage5_drain & (stage5_kind == BANK_TAKE) & ~base_pending;

  always_comb begin
    push_data = '0;
    push_data[DRN_QLOCAL_LSB +: QLOCAL_W] = stage5_qlocal;
    push_data[DRN_PIDX_LSB +: PIDX_W] = base_half[HALF_PIDX_LSB +: PIDX_W];
    push_data[DRN_FUNCTION_LSB +: FUNCTION_W] = base_half[HALF_FUNCTION_LSB +: FUNCTION_W];
    push_data[DRN_COUNT_LSB +: COUNT_W] = base_count;
    push_data[DRN_REVOKE_BIT] = stage5_kind == BANK_FLUSH;
    push_data[DRN_MARKER_BIT] = (stage5_kind == BANK_FLUSH) & ~base_pending;
    // held by the admin unit until the next command, which waits for this push
    push_data[DRN_EXISTED_BIT] = (stage5_kind == BANK_FLUSH) & flush_existed;
  end

  // drain credits
  logic [2:0] credits;
  logic credit_available;
  logic [QLOCAL_W-1:0] candidate_qlocal;
  logic candidate_valid;

  assign credit_available = credits != 3'd0;
  assign issue_wanted = (candidate_valid | flush_wait) & credit_available;
  assign issue_flush = flush_wait & credit_available & ~accept;
  assign issue_take = candidate_valid & credit_available & ~accept & ~flush_wait;
  assign issue_qlocal = flush_wait ? flush_qlocal : candidate_qlocal;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 3'(DRAIN_DEPTH);
    end else begin
      credits <= credits + 3'(drain_pop) + 3'(credit_return) - 3'(issue_take | issue_flush);
    end
  end

  // pending flags, gated by groups of 16
  logic [255:0] pending;
  logic flag_set;
  logic flag_clear;

  assign flag_set = stage5_lookup;
  assign flag_clear = issue_take | issue_flush;

  for (genvar group = 0; group < 16; group++) begin : g_pending
    logic group_clk;
    logic group_enable;
    logic [15:0] group_flags;

    assign group_enable = (flag_set & (stage5_qlocal[7:4] == 4'(group))) | (candidate_valid & (candidate_qlocal[7:4] == 4'(group))) | (flush_wait & (flush_qlocal[7:4] == 4'(group)));

    dbc_clock_gate u_gate (
      .clk(clk),
      .enable(group_enable | reset),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    // a clear at issue wins over a set in the same cycle
    always_ff @(posedge group_clk) begin
      for (int index = 0; index < 16; index++) begin
        if (reset) begin
          group_flags[index] <= 1'b0;
        end else if (flag_clear & (issue_qlocal == 8'(group * 16 + index))) begin
          group_flags[index] <= 1'b0;
        end else if (flag_set & (stage5_qlocal == 8'(group * 16 + index))) begin
          group_flags[index] <= 1'b1;
        end
      end
    end

    assign pending[group*16 +: 16] = group_flags;
  end

  // round-robin picker
  // the pointer is held decoded, as thermometers of its group and of its bit in
  // the group, to keep the mask decode off the path through the priority trees
  logic [15:0] group_from;
  logic [15:0] bit_from;
  logic [7:0] next_pointer;
  logic [255:0] at_or_after_pointer;
  logic [8:0] pick_after;
  logic [8:0] pick_any;

  assign next_pointer = candidate_qlocal + 8'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_from <= '1;
      bit_from <= '1;
    end else if (issue_take) begin
      for (int index = 0; index < 16; index++) begin
        group_from[index] <= 4'(index) >= next_pointer[7:4];
        bit_from[index] <= 4'(index) >= next_pointer[3:0];
      end
    end
  end

  always_comb begin
    for (int index = 0; index < 256; index++) begin
      if (index < 16) begin
        at_or_after_pointer[index] = group_from[0] & bit_from[index];
      end else begin
        at_or_after_pointer[index] = group_from[index / 16] & (group_from[index / 16 - 1] | bit_from[index % 16]);
      end
    end
  end

  assign pick_after = first_of_256(pending & at_or_after_pointer);
  assign pick_any = first_of_256(pending);

  // the candidate is dropped for a cycle after every issue, so the next one is
  // picked from flags that already show the clear
  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      candidate_qlocal <= '0;
    end else begin
      candidate_valid <= pick_any[8] & ~flag_clear;
      if (pick_after[8]) begin
        candidate_qlocal <= pick_after[7:0];
      end else begin
        candidate_qlocal <= pick_any[7:0];
      end
    end
  end

endmodule
