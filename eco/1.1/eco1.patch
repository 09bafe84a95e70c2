Release 1.1 of the block: the ID register reads 0xDF5A0101, and the bench expects it.
Nothing else changes. make applies this patch to a copy of rtl/ and tb/ in build/eco1/src
(target eco1-sources); rtl/ and tb/ stay at release 1.0.

--- a/rtl/dfs_regs.sv
+++ b/rtl/dfs_regs.sv
@@ -79,7 +79,7 @@
   localparam int DROP_KINDS = 5;
   localparam int CORE_REGISTERS = 10;
 
-  localparam logic [31:0] BLOCK_ID = 32'hDF5A_0100;
+  localparam logic [31:0] BLOCK_ID = 32'hDF5A_0101;
 
   // Fabric-domain register offsets
   localparam logic [15:0] ID_OFFSET             = 16'h0000;
--- a/tb/dfs_tb.sv
+++ b/tb/dfs_tb.sv
@@ -66,7 +66,7 @@
   localparam logic [15:0] CONTEXT_BASE            = 16'h0800;
   localparam logic [15:0] RECORD_BASE             = 16'h1000;
 
-  localparam logic [31:0] ID_VALUE = 32'hDF5A_0100;
+  localparam logic [31:0] ID_VALUE = 32'hDF5A_0101;
   localparam logic [1:0]  OKAY     = 2'b00;
   localparam logic [1:0]  SLVERR   = 2'b10;
   localparam int CONFIG_COUNT      = 39;
