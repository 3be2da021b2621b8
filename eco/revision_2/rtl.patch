--- a/rtl/top/metal_revision.v
+++ b/rtl/top/metal_revision.v
@@ -1,7 +1,7 @@
 // Metal revision field
 
 module metal_revision #(
-    parameter [3:0] REVISION = 4'd1
+    parameter [3:0] REVISION = 4'd2
 ) (
     output wire [3:0] revision
 );
--- a/tb/snowpack_trg_tb_ports.svh
+++ b/tb/snowpack_trg_tb_ports.svh
@@ -30,7 +30,7 @@
 localparam logic [7:0] PRE = 8'h07;
 localparam logic [7:0] POST = 8'h08;
 localparam logic [7:0] RECORD0 = 8'h20;
-localparam logic [31:0] ID_VALUE = 32'h54524731;
+localparam logic [31:0] ID_VALUE = 32'h54524732;
 localparam logic [31:0] ARM = 1;
 localparam logic [31:0] DISARM = 2;
 localparam logic [31:0] CLEAR_ERROR = 4;
