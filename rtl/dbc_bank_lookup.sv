module dbc_bank_lookup
  import dbc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic stage3_valid,
  input  logic [1:0] stage3_kind,
  input  logic stage3_malformed,
  input  logic [QLOCAL_W-1:0] stage3_qlocal,
  input  logic [PEER_W-1:0] stage3_peer,
  input  logic stage4_valid,
  input  logic [1:0] stage4_kind,
  input  logic stage4_malformed,
  input  logic [QLOCAL_W-1:0] stage4_qlocal,
  input  logic [PEER_W-1:0] stage4_peer,
  input  logic [DOMAIN_W-1:0] stage4_domain,
  input  logic [FUNCTION_W-1:0] stage4_function,
  input  logic [KEY_W-1:0] stage4_key,
  input  logic stage5_valid,
  input  logic [1:0] stage5_kind,
  input  logic [QLOCAL_W-1:0] stage5_qlocal,
  input  logic [QUEUE_W-1:0] stage5_queue,
  input  logic [1:0] stage5_port,
  input  logic init_write,
  input  logic [7:0] init_set,
  input  logic key_write,
  input  logic [SET_W-1:0] key_write_set,
  input  logic base_pending,
  output logic [SET_W-1:0] key_read_set,
  output logic [KEY_WAYS-1:0] way_valid,
  output logic [KEY_WAYS-1:0] way_match,
  output logic stage5_accept,
  output logic vrd_valid,
  output logic [1:0] vrd_port,
  output logic [VRD_W-1:0] vrd_data
);

  // key RAM port
  logic key_read;
  logic key_reread;
  logic key_enable;
  logic key_we;
  logic [7:0] key_address;
  logic [SET_W-1:0] key_data;

  assign key_read = stage3_valid & (((stage3_kind == BANK_LOOKUP) & ~stage3_malformed) | (stage3_kind == BANK_COMMAND));
  assign key_reread = stage4_valid & (stage4_kind == BANK_COMMAND);
  assign key_enable = init_write | key_write | key_reread | key_read;
  assign key_we = init_write | key_write;
  assign key_data = key_write_set & {SET_W{~init_write}};

  // a command reads its set again in cycle 4, in the slot that the refused request
  // leaves free, so the set is on the RAM output for its write in cycle 5 however
  // the macro drives an idle output. The command's peer stays in stage 4 meanwhile.
  always_comb begin
    if (init_write) begin
      key_address = init_set;
    end else if (key_write) begin
      key_address = set_of(stage5_qlocal, stage4_peer);
    end else if (key_reread) begin
      key_address = set_of(stage4_qlocal, stage4_peer);
    end else begin
      key_address = set_of(stage3_qlocal, stage3_peer);
    end
  end

  dbc_key_ram u_key_ram (
    .clk(clk),
    .scan_en(scan_en),
    .enable(key_enable),
    .write(key_we),
    .address(key_address),
    .write_data(key_data),
    .read_data(key_read_set)
  );

  // compare both ways
  logic [KEY_WAYS-1:0] key_equal;
  logic [KEY_WAYS-1:0] domain_equal;
  logic [KEY_WAYS-1:0] owner_equal;
  logic key_ok;
  logic domain_ok;
  logic owner_ok;

  for (genvar way = 0; way < KEY_WAYS; way++) begin : g_way
    logic [ENTRY_W-1:0] entry;

    assign entry = key_read_set[way*ENTRY_W +: ENTRY_W];
    assign way_valid[way] = entry[ENTRY_STATE_LSB +: 2] == ENTRY_VALID;
    assign way_match[way] = way_valid[way] & (entry[ENTRY_TAG_LSB +: QLOCAL_W] == stage4_qlocal) & (entry[ENTRY_PEER_LSB +: PEER_W] == stage4_peer);
    assign key_equal[way] = entry[ENTRY_KEY_LSB +: KEY_W] == stage4_key;
    assign domain_equal[way] = entry[ENTRY_DOMAIN_LSB +: DOMAIN_W] == stage4_domain;
    assign owner_equal[way] = entry[ENTRY_FUNCTION_LSB +: FUNCTION_W] == stage4_function;
  end

  assign key_ok = |(way_match & key_equal);
  assign domain_ok = |(way_match & domain_equal);
  assign owner_ok = |(way_match & owner_equal);

  // lookup status
  logic [3:0] stage5_status;

  always_ff @(posedge clk) begin
    stage5_accept <= 1'b0;
    if (stage4_malformed) begin
      stage5_status <= ST_MALFORMED;
    end else if (~|way_match) begin
      stage5_status <= ST_NO_ENTRY;
    end else if (!key_ok) begin
      stage5_status <= ST_KEY_MISMATCH;
    end else if (!domain_ok) begin
      stage5_status <= ST_DOMAIN_MISMATCH;
    end else if (!owner_ok) begin
      stage5_status <= ST_OWNER_MISMATCH;
    end else begin
      stage5_status <= ST_NEW;
      stage5_accept <= stage4_valid & (stage4_kind == BANK_LOOKUP);
    end
  end

  // verdict register
  logic verdict_load;
  logic verdict_clk;

  assign verdict_load = stage5_valid & (stage5_kind == BANK_LOOKUP);

  always_ff @(posedge clk) begin
    if (reset) begin
      vrd_valid <= 1'b0;
    end else begin
      vrd_valid <= verdict_load;
    end
  end

  dbc_clock_gate u_verdict_gate (
    .clk(clk),
    .enable(verdict_load | reset),
    .test_enable(scan_en),
    .gated_clk(verdict_clk)
  );

  always_ff @(posedge verdict_clk) begin
    if (reset) begin
      vrd_port <= '0;
      vrd_data <= '0;
    end else begin
      vrd_port <= stage5_port;
      vrd_data[QUEUE_W-1:0] <= stage5_queue;
      if (!stage5_accept) begin
        vrd_data[VRD_W-1:QUEUE_W] <= stage5_status;
      end else if (base_pending) begin
        vrd_data[VRD_W-1:QUEUE_W] <= ST_COALESCED;
      end else begin
        vrd_data[VRD_W-1:QUEUE_W] <= ST_NEW;
      end
    end
  end

endmodule
