diff -ruN a/rtl/top/l1d_ahb_slave.v b/rtl/top/l1d_ahb_slave.v
--- a/rtl/top/l1d_ahb_slave.v
+++ b/rtl/top/l1d_ahb_slave.v
@@ -32,11 +32,11 @@
   input             drained
 );
 
-  localparam [31:0] ID_VALUE = 32'h4C314401;
+  localparam [31:0] ID_VALUE = 32'h4C314402;
 
   localparam [3:0] INDEX_ID = 4'd0;
   localparam [3:0] INDEX_STATUS = 4'd1;
-  localparam [3:0] INDEX_LAST = 4'd11;
+  localparam [3:0] INDEX_LAST = 4'd12;
 
   localparam [2:0] IDLE = 3'd0;
   localparam [2:0] ERROR_FIRST = 3'd1;
diff -ruN a/rtl/top/l1d_event_counters.v b/rtl/top/l1d_event_counters.v
--- a/rtl/top/l1d_event_counters.v
+++ b/rtl/top/l1d_event_counters.v
@@ -9,6 +9,7 @@
   input      [1:0] event_misses,
   input      [1:0] event_replays,
   input             event_stores,
+  input             event_store_stalls,
   input             event_fills,
   input             event_writebacks,
   input             event_probes,
@@ -19,7 +20,8 @@
   output reg [31:0] stores,
   output reg [31:0] fills,
   output reg [31:0] writebacks,
-  output reg [31:0] probes
+  output reg [31:0] probes,
+  output reg [31:0] store_stalls
 );
 
   reg [1:0] loads_q;
@@ -30,6 +32,7 @@
   reg       fills_q;
   reg       writebacks_q;
   reg       probes_q;
+  reg       store_stalls_q;
 
   // Register the events so each adder has a whole cycle
   always @(posedge clk) begin
@@ -42,6 +45,7 @@
       fills_q <= 1'b0;
       writebacks_q <= 1'b0;
       probes_q <= 1'b0;
+      store_stalls_q <= 1'b0;
     end else begin
       loads_q <= event_loads;
       hits_q <= event_hits;
@@ -51,6 +55,7 @@
       fills_q <= event_fills;
       writebacks_q <= event_writebacks;
       probes_q <= event_probes;
+      store_stalls_q <= event_store_stalls;
     end
   end
 
@@ -65,6 +70,7 @@
       fills <= 32'd0;
       writebacks <= 32'd0;
       probes <= 32'd0;
+      store_stalls <= 32'd0;
     end else begin
       loads <= loads + {30'd0, loads_q};
       hits <= hits + {30'd0, hits_q};
@@ -74,6 +80,7 @@
       fills <= fills + {31'd0, fills_q};
       writebacks <= writebacks + {31'd0, writebacks_q};
       probes <= probes + {31'd0, probes_q};
+      store_stalls <= store_stalls + {31'd0, store_stalls_q};
     end
   end
 
diff -ruN a/rtl/top/l1d_regs.v b/rtl/top/l1d_regs.v
--- a/rtl/top/l1d_regs.v
+++ b/rtl/top/l1d_regs.v
@@ -16,6 +16,7 @@
   input      [1:0] event_misses,
   input      [1:0] event_replays,
   input             event_stores,
+  input             event_store_stalls,
   input             event_fills,
   input             event_writebacks,
   input             event_probes,
@@ -40,6 +41,7 @@
   localparam INDEX_FILLS = 4'd9;
   localparam INDEX_WRITEBACKS = 4'd10;
   localparam INDEX_PROBES = 4'd11;
+  localparam INDEX_STORE_STALLS = 4'd12;
 
   wire        take;
   wire [5:0]  request;
@@ -55,6 +57,7 @@
   wire [31:0] fills;
   wire [31:0] writebacks;
   wire [31:0] probes;
+  wire [31:0] store_stalls;
   reg  [31:0] read_value;
 
   // Register the status sources ahead of their synchronizers
@@ -98,6 +101,7 @@
     .event_misses    (event_misses),
     .event_replays   (event_replays),
     .event_stores    (event_stores),
+    .event_store_stalls(event_store_stalls),
     .event_fills     (event_fills),
     .event_writebacks(event_writebacks),
     .event_probes    (event_probes),
@@ -108,7 +112,8 @@
     .stores          (stores),
     .fills           (fills),
     .writebacks      (writebacks),
-    .probes          (probes)
+    .probes          (probes),
+    .store_stalls    (store_stalls)
   );
 
   // Select the register read
@@ -123,6 +128,7 @@
       INDEX_FILLS: read_value = fills;
       INDEX_WRITEBACKS: read_value = writebacks;
       INDEX_PROBES: read_value = probes;
+      INDEX_STORE_STALLS: read_value = store_stalls;
       default: read_value = 32'd0;
     endcase
   end
diff -ruN a/rtl/top/l1d_south.v b/rtl/top/l1d_south.v
--- a/rtl/top/l1d_south.v
+++ b/rtl/top/l1d_south.v
@@ -28,6 +28,7 @@
   input  [1:0]  event_misses,
   input  [1:0]  event_replays,
   input         event_stores,
+  input         event_store_stalls,
   input         event_fills,
   input         event_writebacks,
   input         event_probes,
@@ -139,6 +140,7 @@
     .event_misses    (event_misses),
     .event_replays   (event_replays),
     .event_stores    (event_stores),
+    .event_store_stalls(event_store_stalls),
     .event_fills     (event_fills),
     .event_writebacks(event_writebacks),
     .event_probes    (event_probes),
diff -ruN a/rtl/top/l1d_tap.v b/rtl/top/l1d_tap.v
--- a/rtl/top/l1d_tap.v
+++ b/rtl/top/l1d_tap.v
@@ -15,7 +15,7 @@
   output reg        status_ack
 );
 
-  localparam [31:0] IDCODE_VALUE = 32'h11D1C001;
+  localparam [31:0] IDCODE_VALUE = 32'h21D1C001;
 
   localparam [3:0] INSTRUCTION_IDCODE = 4'b0001;
   localparam [3:0] INSTRUCTION_MBIST_CTRL = 4'b1000;
diff -ruN a/rtl/top/l1d_top.v b/rtl/top/l1d_top.v
--- a/rtl/top/l1d_top.v
+++ b/rtl/top/l1d_top.v
@@ -298,6 +298,7 @@
   wire [1:0] event_misses;
   wire [1:0] event_replays;
   wire       event_stores;
+  wire       event_store_stalls;
 
   l1d_west_hub u_west_hub (
     .clk                  (clk),
@@ -350,7 +351,8 @@
     .event_hits           (event_hits),
     .event_misses         (event_misses),
     .event_replays        (event_replays),
-    .event_stores         (event_stores)
+    .event_stores         (event_stores),
+    .event_store_stalls   (event_store_stalls)
   );
 
   assign core_st_drained = drained;
@@ -442,6 +444,7 @@
     .event_misses     (event_misses),
     .event_replays    (event_replays),
     .event_stores     (event_stores),
+    .event_store_stalls(event_store_stalls),
     .event_fills      (event_fills),
     .event_writebacks (event_writebacks),
     .event_probes     (event_probes),
diff -ruN a/rtl/top/l1d_west_hub.v b/rtl/top/l1d_west_hub.v
--- a/rtl/top/l1d_west_hub.v
+++ b/rtl/top/l1d_west_hub.v
@@ -54,7 +54,8 @@
   output [1:0]   event_hits,
   output [1:0]   event_misses,
   output [1:0]   event_replays,
-  output         event_stores
+  output         event_stores,
+  output         event_store_stalls
 );
 
   localparam [1:0] STATUS_HIT    = 2'd0;
@@ -215,6 +216,11 @@
   reg [1:0] event_misses_q;
   reg [1:0] event_replays_q;
   reg       event_stores_q;
+  reg       event_store_stalls_q;
+
+  // The store ready follows hold by one edge, so a stall is counted only where the port
+  // was not closed for a sweep or MBIST at the edge that set the ready
+  reg       port_closed_q;
 
   always @(posedge clk) begin
     if (!rst_n) begin
@@ -223,12 +229,16 @@
       event_misses_q  <= 2'd0;
       event_replays_q <= 2'd0;
       event_stores_q  <= 1'b0;
+      port_closed_q   <= 1'b1;
+      event_store_stalls_q <= 1'b0;
     end else begin
       event_loads_q   <= {request0_valid & request1_valid, request0_valid ^ request1_valid};
       event_hits_q    <= {hit0 & hit1, hit0 ^ hit1};
       event_misses_q  <= {miss0 & miss1, miss0 ^ miss1};
       event_replays_q <= {replay0 & replay1, replay0 ^ replay1};
       event_stores_q  <= store_accepted;
+      port_closed_q   <= hold;
+      event_store_stalls_q <= core_st_valid & ~core_st_ready & ~port_closed_q;
     end
   end
 
@@ -237,5 +247,6 @@
   assign event_misses  = event_misses_q;
   assign event_replays = event_replays_q;
   assign event_stores  = event_stores_q;
+  assign event_store_stalls = event_store_stalls_q;
 
 endmodule
