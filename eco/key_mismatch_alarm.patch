diff --git a/rtl/dbc_reg_port.sv b/rtl/dbc_reg_port.sv
index 00091fb..67a3c57 100644
--- a/rtl/dbc_reg_port.sv
+++ b/rtl/dbc_reg_port.sv
@@ -23,7 +23,8 @@ module dbc_reg_port
   input  logic [NUM_BANKS-1:0]       cmd_done,
   input  logic [NUM_BANKS-1:0][3:0]  cmd_status,
   input  logic                       revoke_done,
-  input  logic                       revoke_existed
+  input  logic                       revoke_existed,
+  input  logic                       key_mismatch
 );
 
   typedef enum logic [2:0] {
@@ -52,6 +53,7 @@ module dbc_reg_port
   logic                  queue_staged_q;
   logic                  attr_staged_q;
   logic [3:0]            last_status_q;
+  logic                  mismatch_seen_q;
   logic [1:0]            op_q;
   logic [NUM_BANKS-1:0]  request_q;
   logic [QLOCAL_W-1:0]   qlocal_q;
@@ -63,6 +65,7 @@ module dbc_reg_port
   logic                  write_queue;
   logic                  write_attr;
   logic                  write_command;
+  logic                  clear_mismatch;
   logic [1:0]            op;
   logic                  op_bad;
   logic                  staging_incomplete;
@@ -98,6 +101,7 @@ module dbc_reg_port
   assign write_queue = start & write_q & (addr_q == REG_QUEUE);
   assign write_attr = start & write_q & (addr_q == REG_ATTR);
   assign write_command = start & write_q & (addr_q == REG_COMMAND);
+  assign clear_mismatch = start & write_q & (addr_q == REG_STATUS) & wdata_q[12];
 
   // command checks
   assign op = wdata_q[1:0];
@@ -282,6 +286,15 @@ module dbc_reg_port
     end
   end
 
+  // key mismatch alarm, set wins over a clearing write
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      mismatch_seen_q <= 1'b0;
+    end else begin
+      mismatch_seen_q <= key_mismatch | (mismatch_seen_q & ~clear_mismatch);
+    end
+  end
+
   // read data
   always_comb begin
     read_data = '0;
@@ -302,6 +315,7 @@ module dbc_reg_port
         read_data[8] = key_staged_q;
         read_data[9] = queue_staged_q;
         read_data[10] = attr_staged_q;
+        read_data[12] = mismatch_seen_q;
         read_data[31:24] = 8'(NUM_BANKS);
       end
       default: begin
diff --git a/rtl/dbc_verdict_port.sv b/rtl/dbc_verdict_port.sv
index 2cdcaff..3892a80 100644
--- a/rtl/dbc_verdict_port.sv
+++ b/rtl/dbc_verdict_port.sv
@@ -8,7 +8,8 @@ module dbc_verdict_port
   input  logic [VRD_W-1:0] in_data,
 
   output logic             vrd_valid,
-  output logic [VRD_W-1:0] vrd_data
+  output logic [VRD_W-1:0] vrd_data,
+  output logic             key_mismatch
 );
 
   always_ff @(posedge clk) begin
@@ -21,4 +22,6 @@ module dbc_verdict_port
     end
   end
 
+  assign key_mismatch = vrd_valid & (vrd_data[VRD_W-1 -: 4] == ST_KEY_MISMATCH);
+
 endmodule
diff --git a/rtl/inkberry_dbc.sv b/rtl/inkberry_dbc.sv
index f4a7ce9..5fafdeb 100644
--- a/rtl/inkberry_dbc.sv
+++ b/rtl/inkberry_dbc.sv
@@ -73,6 +73,7 @@ module inkberry_dbc
 
   logic [NUM_PORTS-1:0]                response_valid;
   logic [NUM_PORTS-1:0][VRD_W-1:0]     response_data;
+  logic [NUM_PORTS-1:0]                port_key_mismatch;
 
   logic                                drain_valid;
   logic                                drain_ready;
@@ -131,7 +132,8 @@ module inkberry_dbc
       .in_valid  (response_valid[p]),
       .in_data   (response_data[p]),
       .vrd_valid (vrd_valid[p]),
-      .vrd_data  (vrd_data[p*VRD_W +: VRD_W])
+      .vrd_data  (vrd_data[p*VRD_W +: VRD_W]),
+      .key_mismatch (port_key_mismatch[p])
     );
   end
 
@@ -252,7 +254,8 @@ module inkberry_dbc
     .cmd_done        (cmd_done),
     .cmd_status      (cmd_status),
     .revoke_done     (revoke_done),
-    .revoke_existed  (revoke_existed)
+    .revoke_existed  (revoke_existed),
+    .key_mismatch    (|port_key_mismatch)
   );
 
   // receive bus stage, reset from the pin
