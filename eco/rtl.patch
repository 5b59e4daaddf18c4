--- a/rtl/latency_ring.sv
+++ b/rtl/latency_ring.sv
@@ -31,7 +31,7 @@
   output logic [1:0]   ro_data
 );
 
-  localparam logic [35:0] EMPTY_STUBS = {3{12'hff0}};
+  localparam logic [35:0] EMPTY_STUBS = {3{12'hfff}};
   localparam logic [5:0]  LAST_EVENT_SLOT = 6'd35;
 
   // record pipeline
--- a/rtl/stub_selector.sv
+++ b/rtl/stub_selector.sv
@@ -24,7 +24,7 @@
   localparam int BLOCKS = 64;
   localparam int BLOCK_LEVELS = 6;
   localparam int STUBS = 3;
-  localparam logic [11:0] EMPTY_STUB = 12'hFF0;
+  localparam logic [11:0] EMPTY_STUB = 12'hFFF;
   localparam logic [17:0] IDLE_LINES = {EMPTY_STUB[5:0], EMPTY_STUB};
 
   logic [4*BLOCKS-1:0] found_padded;
