module dbc_reg_port
  import dbc_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       ack_rst_n,
  input  logic                       scan_en,
  input  logic                       init_done,

  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [REG_ADDR_W-1:0]      reg_addr,
  input  logic [REG_DATA_W-1:0]      reg_wdata,
  output logic                       reg_ack,
  output logic [REG_DATA_W-1:0]      reg_rdata,

  output logic [NUM_BANKS-1:0]       command_request,
  output logic [1:0]                 command_op,
  output logic [QLOCAL_W-1:0]        command_qlocal,
  output doorbell_t                  command_fields,
  input  logic                       command_accept,

  input  logic [NUM_BANKS-1:0]       cmd_done,
  input  logic [NUM_BANKS-1:0][3:0]  cmd_status,
  input  logic                       revoke_done,
  input  logic                       revoke_existed,
  input  logic                       key_mismatch
);

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    WAIT_INSTALL,
    WAIT_REVOKE,
    ACK,
    SKIP
  } state_t;

  state_t state_q;
  state_t state_next;

  logic                  req_q;
  logic                  write_q;
  logic [REG_ADDR_W-1:0] addr_q;
  logic [REG_DATA_W-1:0] wdata_q;

  logic [KEY_W-1:0]      key_q;
  logic [QUEUE_W-1:0]    queue_q;
  logic [PEER_W-1:0]     peer_q;
  logic [DOMAIN_W-1:0]   domain_q;
  logic [FUNCTION_W-1:0] function_q;
  logic                  key_staged_q;
  logic                  queue_staged_q;
  logic                  attr_staged_q;
  logic [3:0]            last_status_q;
  logic                  mismatch_seen_q;
  logic [1:0]            op_q;
  logic [NUM_BANKS-1:0]  request_q;
  logic [QLOCAL_W-1:0]   qlocal_q;
  logic                  ack_q;
  logic [REG_DATA_W-1:0] rdata_q;

  logic                  start;
  logic                  write_key;
  logic                  write_queue;
  logic                  write_attr;
  logic                  write_command;
  logic                  clear_mismatch;
  logic [1:0]            op;
  logic                  op_bad;
  logic                  staging_incomplete;
  logic                  queue_bad;
  logic [3:0]            check_status;
  logic                  check_failed;
  logic [3:0]            install_status;
  logic                  complete;
  logic [3:0]            complete_status;
  logic [REG_DATA_W-1:0] read_data;
  logic                  key_clk;
  logic                  queue_clk;
  logic                  attr_clk;

  // input register at the south edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else begin
      req_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_q <= reg_write;
    addr_q <= reg_addr;
    wdata_q <= reg_wdata;
  end

  // request decode
  assign start = (state_q == IDLE) & req_q & init_done;
  assign write_key = start & write_q & (addr_q == REG_KEY);
  assign write_queue = start & write_q & (addr_q == REG_QUEUE);
  assign write_attr = start & write_q & (addr_q == REG_ATTR);
  assign write_command = start & write_q & (addr_q == REG_COMMAND);
  assign clear_mismatch = start & write_q & (addr_q == REG_STATUS) & wdata_q[12];

  // command checks
  assign op = wdata_q[1:0];
  assign op_bad = (op != OP_INSTALL) & (op != OP_REVOKE);
  assign staging_incomplete = ~queue_staged_q | ((op == OP_INSTALL) & ~(key_staged_q & attr_staged_q));
  assign queue_bad = {1'b0, queue_q} >= (QUEUE_W + 1)'(NUM_QUEUES);

  always_comb begin
    check_failed = 1'b1;
    if (op_bad) begin
      check_status = CS_BAD_COMMAND;
    end else if (staging_incomplete) begin
      check_status = CS_STAGING_INCOMPLETE;
    end else if (queue_bad) begin
      check_status = CS_BAD_COMMAND;
    end else begin
      check_status = CS_INSTALLED;
      check_failed = 1'b0;
    end
  end

  // completions
  always_comb begin
    install_status = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      install_status = install_status | (cmd_status[b] & {4{cmd_done[b]}});
    end
  end

  always_comb begin
    complete = 1'b0;
    complete_status = install_status;
    if (state_q == WAIT_INSTALL) begin
      complete = |cmd_done;
    end else if (state_q == WAIT_REVOKE) begin
      complete = revoke_done;
      complete_status = revoke_existed ? CS_REVOKED : CS_REVOKED_NO_ENTRY;
    end
  end

  // state machine
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (start) begin
          state_next = (write_command & ~check_failed) ? ISSUE : ACK;
        end
      end
      ISSUE: begin
        if (command_accept) begin
          state_next = (op_q == OP_INSTALL) ? WAIT_INSTALL : WAIT_REVOKE;
        end
      end
      WAIT_INSTALL,
      WAIT_REVOKE: begin
        if (complete) begin
          state_next = ACK;
        end
      end
      // skip the cycle after the ack, because the registered request still holds the acknowledged one
      ACK: begin
        state_next = SKIP;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
    end else begin
      state_q <= state_next;
    end
  end

  // staging registers
  dbc_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (write_key | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  dbc_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (write_queue | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  dbc_clock_gate u_attr_gate (
    .clk         (clk),
    .enable      (write_attr | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (attr_clk)
  );

  always_ff @(posedge key_clk) begin
    if (!rst_n) begin
      key_q <= '0;
    end else begin
      key_q <= wdata_q;
    end
  end

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      queue_q <= '0;
      peer_q <= '0;
    end else begin
      queue_q <= wdata_q[11:0];
      peer_q <= wdata_q[25:16];
    end
  end

  always_ff @(posedge attr_clk) begin
    if (!rst_n) begin
      domain_q <= '0;
      function_q <= '0;
    end else begin
      domain_q <= wdata_q[7:0];
      function_q <= wdata_q[11:8];
    end
  end

  // staged bits, cleared by every command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_staged_q <= 1'b0;
      queue_staged_q <= 1'b0;
      attr_staged_q <= 1'b0;
    end else if (write_command) begin
      key_staged_q <= 1'b0;
      queue_staged_q <= 1'b0;
      attr_staged_q <= 1'b0;
    end else begin
      key_staged_q <= key_staged_q | write_key;
      queue_staged_q <= queue_staged_q | write_queue;
      attr_staged_q <= attr_staged_q | write_attr;
    end
  end

  // command to the addressed bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= '0;
      qlocal_q <= '0;
      op_q <= '0;
    end else if (write_command & ~check_failed) begin
      request_q <= NUM_BANKS'(1) << bank_of(queue_q);
      qlocal_q <= qlocal_of(queue_q);
      op_q <= op;
    end else if (command_accept) begin
      request_q <= '0;
    end
  end

  assign command_request = request_q;
  assign command_qlocal = qlocal_q;
  assign command_op = op_q;

  always_comb begin
    command_fields = '0;
    command_fields.key = key_q;
    command_fields.function_id = function_q;
    command_fields.domain = domain_q;
    command_fields.peer = peer_q;
    command_fields.queue = queue_q;
  end

  // last command status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_status_q <= '0;
    end else if (write_command & check_failed) begin
      last_status_q <= check_status;
    end else if (complete) begin
      last_status_q <= complete_status;
    end
  end

  // key mismatch alarm, set wins over a clearing write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_seen_q <= 1'b0;
    end else begin
      mismatch_seen_q <= key_mismatch | (mismatch_seen_q & ~clear_mismatch);
    end
  end

  // read data
  always_comb begin
    read_data = '0;
    case (addr_q)
      REG_QUEUE: begin
        read_data[11:0] = queue_q;
        read_data[25:16] = peer_q;
      end
      REG_ATTR: begin
        read_data[7:0] = domain_q;
        read_data[11:8] = function_q;
      end
      REG_COMMAND: begin
        read_data[3:0] = last_status_q;
      end
      REG_STATUS: begin
        read_data[3:0] = last_status_q;
        read_data[8] = key_staged_q;
        read_data[9] = queue_staged_q;
        read_data[10] = attr_staged_q;
        read_data[12] = mismatch_seen_q;
        read_data[31:24] = 8'(NUM_BANKS);
      end
      default: begin
        read_data = '0;
      end
    endcase
  end

  // acknowledge, low from the edge that samples the reset pin
  always_ff @(posedge clk) begin
    if (!ack_rst_n || !rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= (start & ~(write_command & ~check_failed)) | complete;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else begin
      if (start & ~write_q) begin
        rdata_q <= read_data;
      end else if (write_command & check_failed) begin
        rdata_q <= REG_DATA_W'(check_status);
      end else if (complete) begin
        rdata_q <= REG_DATA_W'(complete_status);
      end else begin
        rdata_q <= '0;
      end
    end
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

endmodule
