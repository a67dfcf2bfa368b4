module dbc_bank_admin
  import dbc_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  output logic reset,
  input  logic accept,
  input  logic req_command,
  input  logic stage3_valid,
  input  logic [1:0] stage3_kind,
  input  logic stage4_valid,
  input  logic [1:0] stage4_kind,
  input  logic [PEER_W-1:0] stage4_peer,
  input  logic [DOMAIN_W-1:0] stage4_domain,
  input  logic [FUNCTION_W-1:0] stage4_function,
  input  logic [KEY_W-1:0] stage4_key,
  input  logic stage5_valid,
  input  logic [1:0] stage5_kind,
  input  logic [1:0] stage5_op,
  input  logic [QLOCAL_W-1:0] stage5_qlocal,
  input  logic [KEY_WAYS-1:0] way_valid,
  input  logic [KEY_WAYS-1:0] way_match,
  input  logic [SET_W-1:0] key_read_set,
  input  logic issue_wanted,
  input  logic credit_available,
  output logic req_ready,
  output logic init_write,
  output logic [7:0] init_set,
  output logic init_done,
  output logic key_write,
  output logic [SET_W-1:0] key_write_set,
  output logic cmd_done,
  output logic [3:0] cmd_status,
  output logic flush_wait,
  output logic [QLOCAL_W-1:0] flush_qlocal,
  output logic flush_existed
);

  // local reset register
  logic reset_sync;

  always_ff @(posedge clk) begin
    reset_sync <= rst_n;
  end

  assign reset = ~reset_sync;

  // init sweep
  logic init_active;
  logic init_last;

  assign init_write = init_active & reset_sync;
  assign init_last = init_write & (init_set == 8'(KEY_SETS - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_set <= '0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_set <= init_set + 8'd1;
      if (init_last) begin
        init_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // take slot
  logic [3:0] wait_count;
  logic slot_due;
  logic [3:0] wait_next;

  assign slot_due = issue_wanted & (wait_count == 4'(TAKE_WAIT_LIMIT - 1));
  assign wait_next = (issue_wanted & ~slot_due) ? wait_count + 4'd1 : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_count <= '0;
    end else begin
      wait_count <= accept ? wait_next : '0;
    end
  end

  // request ready
  logic ready_idle;
  logic ready_busy;

  assign ready_idle = (init_done | init_last) & ~(stage3_valid & (stage3_kind == BANK_COMMAND));
  assign ready_busy = ready_idle & ~req_command & ~slot_due;

  // reset is taken from the pin here, a cycle ahead of the local reset register,
  // so that ready is already low in the first cycle of the bank's reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= accept ? ready_busy : ready_idle;
    end
  end

  // way choice in cycle 4
  logic command_found;
  logic command_way;
  logic command_full;

  always_ff @(posedge clk) begin
    if (stage4_valid & (stage4_kind == BANK_COMMAND)) begin
      command_found <= |way_match;
      if (way_match[0]) begin
        command_way <= 1'b0;
        command_full <= 1'b0;
      end else if (way_match[1]) begin
        command_way <= 1'b1;
        command_full <= 1'b0;
      end else if (!way_valid[0]) begin
        command_way <= 1'b0;
        command_full <= 1'b0;
      end else if (!way_valid[1]) begin
        command_way <= 1'b1;
        command_full <= 1'b0;
      end else begin
        command_way <= 1'b0;
        command_full <= 1'b1;
      end
    end
  end

  // set write in cycle 5
  logic install;
  logic revoke;
  logic [ENTRY_W-1:0] new_entry;

  assign install = stage5_valid & (stage5_kind == BANK_COMMAND) & (stage5_op == OP_INSTALL);
  assign revoke = stage5_valid & (stage5_kind == BANK_COMMAND) & (stage5_op == OP_REVOKE);
  assign key_write = (install & ~command_full) | (revoke & command_found);

  always_comb begin
    if (install) begin
      new_entry = {ENTRY_VALID, stage5_qlocal, stage4_peer, stage4_domain, stage4_function, stage4_key};
    end else begin
      new_entry = '0;
    end
  end

  // the set read again in cycle 4 is on the key RAM output in cycle 5
  always_comb begin
    key_write_set = key_read_set;
    if (command_way) begin
      key_write_set[SET_W-1:ENTRY_W] = new_entry;
    end else begin
      key_write_set[ENTRY_W-1:0] = new_entry;
    end
  end

  // command completion
  always_ff @(posedge clk) begin
    if (reset) begin
      cmd_done <= 1'b0;
      cmd_status <= CS_INSTALLED;
    end else begin
      cmd_done <= stage5_valid & (stage5_kind == BANK_COMMAND) & ~revoke;
      if (install & command_found) begin
        cmd_status <= CS_OVERWRITTEN;
      end else if (install & command_full) begin
        cmd_status <= CS_SET_FULL;
      end else if (install) begin
        cmd_status <= CS_INSTALLED;
      end else if (stage5_valid & (stage5_kind == BANK_COMMAND) & ~revoke) begin
        cmd_status <= CS_BAD_COMMAND;
      end
    end
  end

  // flush request after a revoke
  logic flush_wait_idle;
  logic flush_wait_busy;

  assign flush_wait_busy = revoke | flush_wait;
  assign flush_wait_idle = revoke | (flush_wait & ~credit_available);

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_wait <= 1'b0;
    end else begin
      flush_wait <= accept ? flush_wait_busy : flush_wait_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_qlocal <= '0;
      flush_existed <= 1'b0;
    end else if (revoke) begin
      flush_qlocal <= stage5_qlocal;
      flush_existed <= command_found;
    end
  end

endmodule
