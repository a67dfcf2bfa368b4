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
  input  logic [STATE_ADDR_W-1:0] stage3_address,
  input  logic stage4_valid,
  input  logic [1:0] stage4_kind,
  input  logic stage4_malformed,
  input  logic [STATE_ADDR_W-1:0] stage4_address,
  input  logic stage5_valid,
  input  logic [1:0] stage5_kind,
  input  logic [QLOCAL_W-1:0] stage5_qlocal,
  input  logic [PIDX_W-1:0] stage5_pidx,
  input  logic [FUNCTION_W-1:0] stage5_function,
  input  logic stage5_accept,
  input  logic flush_wait,
  input  logic [QLOCAL_W-1:0] flush_qlocal,
  input  logic flush_existed,
  input  logic init_write,
  input  logic [STATE_ADDR_W-1:0] init_address,
  input  logic drain_pop,
  output logic issue_wanted,
  output logic credit_available,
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

  logic [STATE_ADDR_W-1:0] stage5_address;
  logic stage3_reads;
  logic stage4_reads;
  logic stage5_writes;
  logic stage5_lookup;
  logic stage5_drain;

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
    .scan_en(scan_en),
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
  // Registers that a take or flush changes have both next values computed before
  // req_valid arrives, and accept picks one, since a take issues only without a request.
  logic [2:0] credits;
  logic [2:0] credits_kept;
  logic [QLOCAL_W-1:0] candidate_qlocal;
  logic candidate_valid;
  logic take_ready;

  assign credit_available = credits != 3'd0;
  assign issue_wanted = (candidate_valid | flush_wait) & credit_available;
  assign issue_qlocal = flush_wait ? flush_qlocal : candidate_qlocal;
  assign take_ready = candidate_valid & credit_available & ~flush_wait;
  assign credits_kept = credits + 3'(drain_pop) + 3'(credit_return);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 3'(DRAIN_DEPTH);
    end else if (accept) begin
      credits <= credits_kept;
    end else begin
      credits <= credits_kept - 3'(issue_wanted);
    end
  end

  // pending flags, gated by groups of 16
  logic [255:0] pending;
  logic flag_set;

  assign flag_set = stage5_lookup;

  for (genvar group = 0; group < 16; group++) begin : g_pending
    logic group_clk;
    logic group_enable;
    logic [15:0] group_flags;
    logic [15:0] group_set;
    logic [15:0] group_clear;

    assign group_enable = (flag_set & (stage5_qlocal[7:4] == 4'(group))) | (candidate_valid & (candidate_qlocal[7:4] == 4'(group))) | (flush_wait & (flush_qlocal[7:4] == 4'(group)));

    for (genvar index = 0; index < 16; index++) begin : g_flag
      assign group_set[index] = flag_set & (stage5_qlocal == 8'(group * 16 + index));
      assign group_clear[index] = issue_wanted & (issue_qlocal == 8'(group * 16 + index));
    end

    dbc_clock_gate u_gate (
      .clk(clk),
      .enable(group_enable | reset),
      .test_enable(scan_en),
      .gated_clk(group_clk)
    );

    // a clear at issue wins over a set in the same cycle
    always_ff @(posedge group_clk) begin
      if (reset) begin
        group_flags <= '0;
      end else if (accept) begin
        group_flags <= group_flags | group_set;
      end else begin
        group_flags <= (group_flags | group_set) & ~group_clear;
      end
    end

    assign pending[group*16 +: 16] = group_flags;
  end

  // round-robin picker
  // The pointer is held decoded, as thermometers of its group and of its bit in the
  // group. The group is chosen from the flags of one cycle and the queue in it from
  // the flags of the next, so a candidate is always picked from current flags.
  logic [15:0] group_from;
  logic [15:0] bit_from;
  logic [7:0] next_pointer;

  assign next_pointer = candidate_qlocal + 8'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_from <= '1;
      bit_from <= '1;
    end else if (~accept & take_ready) begin
      for (int index = 0; index < 16; index++) begin
        group_from[index] <= 4'(index) >= next_pointer[7:4];
        bit_from[index] <= 4'(index) >= next_pointer[3:0];
      end
    end
  end

  // group pick
  logic [15:0] group_any;
  logic [15:0] group_any_from_bit;
  logic [15:0] pointer_group;
  logic [15:0] group_after;
  logic pointer_group_live;
  logic [3:0] pick_group;
  logic [15:0] pick_mask;

  for (genvar group = 0; group < 16; group++) begin : g_group_any
    assign group_any[group] = |pending[group*16 +: 16];
    assign group_any_from_bit[group] = |(pending[group*16 +: 16] & bit_from);
  end

  assign pointer_group = group_from & ~{group_from[14:0], 1'b0};
  assign group_after = (group_from & {group_from[14:0], 1'b0} & group_any) | (pointer_group & group_any_from_bit);
  assign pointer_group_live = |(pointer_group & group_any_from_bit);

  always_ff @(posedge clk) begin
    if (reset) begin
      pick_group <= '0;
      pick_mask <= '1;
    end else begin
      if (|group_after) begin
        pick_group <= first_of_16(group_after);
      end else begin
        pick_group <= first_of_16(group_any);
      end
      pick_mask <= pointer_group_live ? bit_from : '1;
    end
  end

  // queue pick
  // The candidate is dropped for a cycle after every issue, so the next one is
  // picked from flags that already show the clear.
  logic [15:0] pick_bits;
  logic pick_found;

  assign pick_bits = pending[pick_group*16 +: 16] & pick_mask;
  assign pick_found = |pick_bits;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
      candidate_qlocal <= '0;
    end else begin
      candidate_valid <= accept ? pick_found : pick_found & ~issue_wanted;
      candidate_qlocal <= {pick_group, first_of_16(pick_bits)};
    end
  end

endmodule
