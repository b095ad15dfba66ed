diff -ruN a/rtl/top/ddc_axi_slave.sv b/rtl/top/ddc_axi_slave.sv
--- a/rtl/top/ddc_axi_slave.sv	2026-12-21 17:52:36.565246270 +0000
+++ b/rtl/top/ddc_axi_slave.sv	2026-12-21 17:52:34.616750570 +0000
@@ -86,7 +86,6 @@
   logic       aw_held;
   logic       w_held;
   logic       write_unmapped;
-  logic       write_reserved;
   logic       write_pending;
   logic       write_handover;
   logic       write_done;
@@ -123,8 +122,6 @@
       bvalid_next  = 1'b1;
       if (write_unmapped)
         bresp_next = RESP_DECERR;
-      else if (write_reserved)
-        bresp_next = RESP_OKAY;
       else if (hold | core_reset)
         bresp_next = RESP_SLVERR;
       else begin
@@ -170,7 +167,6 @@
       write_channel  <= s_axi_awaddr[7:4];
       write_register <= s_axi_awaddr[3:2];
       write_unmapped <= s_axi_awaddr[11:4] > LAST_BLOCK;
-      write_reserved <= s_axi_awaddr[3:2] == 2'd3;
     end
     if (w_take) begin
       write_data   <= s_axi_wdata;
@@ -184,7 +180,6 @@
 
   logic        ar_held;
   logic        read_unmapped;
-  logic        read_reserved;
   logic        read_pending;
   logic        read_handover;
   logic        read_done;
@@ -219,8 +214,6 @@
       rdata_next   = '0;
       if (read_unmapped)
         rresp_next = RESP_DECERR;
-      else if (read_reserved)
-        rresp_next = RESP_OKAY;
       else if (hold | core_reset)
         rresp_next = RESP_SLVERR;
       else begin
@@ -264,7 +257,6 @@
       read_channel  <= s_axi_araddr[7:4];
       read_register <= s_axi_araddr[3:2];
       read_unmapped <= s_axi_araddr[11:4] > LAST_BLOCK;
-      read_reserved <= s_axi_araddr[3:2] == 2'd3;
     end
   end
 
diff -ruN a/rtl/top/ddc_channel_stop.sv b/rtl/top/ddc_channel_stop.sv
--- a/rtl/top/ddc_channel_stop.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/top/ddc_channel_stop.sv	2026-12-21 17:52:34.839039363 +0000
@@ -0,0 +1,99 @@
+// ============================================================================
+// ddc_channel_stop.sv : per-channel STOP and run gating
+// ============================================================================
+
+module ddc_channel_stop #(
+  parameter int NUM_TILES  = 16,
+  parameter int WEST_TILES = 8
+) (
+  input  logic                 clk,
+  input  logic                 reset,
+  input  logic                 pin_nco_sync,
+  input  logic                 west_rst_n,
+  input  logic                 west_run_en,
+  input  logic                 east_rst_n,
+  input  logic                 east_run_en,
+  input  logic                 cfg_write,
+  input  logic [3:0]           cfg_channel,
+  input  logic [1:0]           cfg_register,
+  input  logic                 cfg_stop,
+  output logic [NUM_TILES-1:0] channel_run,
+  output logic [NUM_TILES-1:0] tile_run
+);
+
+  localparam logic [1:0] SELECT_CONTROL = 2'd3;
+
+  // Spine-centre copies of each channel's half
+  logic [NUM_TILES-1:0] half_rst_n;
+  logic [NUM_TILES-1:0] half_run_en;
+
+  for (genvar n = 0; n < NUM_TILES; n++) begin : g_half
+    localparam bit WEST = n < WEST_TILES;
+
+    assign half_rst_n[n]  = WEST ? west_rst_n  : east_rst_n;
+    assign half_run_en[n] = WEST ? west_run_en : east_run_en;
+  end
+
+  // ==========================================================================
+  // Staged and active STOP
+  // ==========================================================================
+
+  // The staged STOP is written at the same edge as the spine configuration
+  // register, and the active STOP loads at the depth of the spine-centre run
+  // copy, so a stop acts on the channel at the same edge as run would. Both
+  // reset with the register file, so no transfer is taken while they are in
+  // reset, and a released channel restarts after the tiles' own reset has
+  // cleared their output valid.
+  logic [NUM_TILES-1:0] stop_staged;
+  logic [NUM_TILES-1:0] stop_active;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      stop_staged <= '0;
+      stop_active <= '0;
+    end
+    else begin
+      for (int n = 0; n < NUM_TILES; n++)
+        if (cfg_write & (cfg_channel == 4'(n)) & (cfg_register == SELECT_CONTROL))
+          stop_staged[n] <= cfg_stop;
+      if (pin_nco_sync)
+        stop_active <= stop_staged;
+    end
+  end
+
+  assign channel_run = half_run_en & ~stop_active;
+
+  // ==========================================================================
+  // Output phase correction
+  // ==========================================================================
+
+  // deficit holds the parity of the datapath edges that a tile missed
+  // against a running tile of its half. A resume with an odd deficit gives
+  // the tile alone one extra edge just before the load, so that HB3 comes
+  // back on the running tiles' output phase. fix runs from the west pin
+  // register to the tiles' input registers in one cycle.
+  logic [NUM_TILES-1:0] deficit;
+  logic [NUM_TILES-1:0] fix;
+
+  assign fix      = {NUM_TILES{pin_nco_sync}} & stop_active & ~stop_staged & (deficit ^ half_run_en);
+  assign tile_run = channel_run | fix;
+
+  always_ff @(posedge clk) begin
+    for (int n = 0; n < NUM_TILES; n++)
+      if (!half_rst_n[n])
+        deficit[n] <= 1'b0;
+      else
+        deficit[n] <= deficit[n] ^ half_run_en[n] ^ tile_run[n];
+  end
+
+  // ==========================================================================
+  // Assertions
+  // ==========================================================================
+
+  stop_at_sync_or_reset : assert property (@(posedge clk)
+    $changed(stop_active) |-> $past(pin_nco_sync | reset));
+
+  deficit_even_after_resume : assert property (@(posedge clk)
+    $past(~reset) |-> (deficit & $past(stop_active) & ~stop_active) == '0);
+
+endmodule
diff -ruN a/rtl/top/ddc_config_bus.sv b/rtl/top/ddc_config_bus.sv
--- a/rtl/top/ddc_config_bus.sv	2026-12-21 17:52:36.565296635 +0000
+++ b/rtl/top/ddc_config_bus.sv	2026-12-21 17:52:34.617541458 +0000
@@ -35,8 +35,10 @@
 
     assign selected = write & (channel == 4'(FIRST_TILE + t));
 
+    // Only FREQ and PHASE go to the tile, which decodes select bit 0 alone,
+    // so a CONTROL write would otherwise land in its PHASE.
     always_ff @(posedge clk) begin
-      tile_write[t]   <= selected & (register_select != SELECT_SOURCE);
+      tile_write[t]   <= selected & ~register_select[1];
       source_write[t] <= selected & (register_select == SELECT_SOURCE);
     end
   end
diff -ruN a/rtl/top/ddc_control.sv b/rtl/top/ddc_control.sv
--- a/rtl/top/ddc_control.sv	2026-12-21 17:52:36.565347065 +0000
+++ b/rtl/top/ddc_control.sv	2026-12-21 17:52:34.617790498 +0000
@@ -14,6 +14,7 @@
   output logic east_run_en,
   output logic east_nco_sync,
   output logic pin_rst_n,
+  output logic pin_nco_sync,
   output logic register_reset,
   output logic core_reset
 );
@@ -23,7 +24,6 @@
   // ==========================================================================
 
   logic pin_run_en;
-  logic pin_nco_sync;
 
   always_ff @(posedge clk) begin
     pin_rst_n    <= rst_n;
diff -ruN a/rtl/top/ddc_register_file.sv b/rtl/top/ddc_register_file.sv
--- a/rtl/top/ddc_register_file.sv	2026-12-21 17:52:36.565411098 +0000
+++ b/rtl/top/ddc_register_file.sv	2026-12-21 17:52:34.618106972 +0000
@@ -28,9 +28,10 @@
   output logic [31:0] cfg_data
 );
 
-  localparam logic [1:0] SELECT_FREQ   = 2'd0;
-  localparam logic [1:0] SELECT_PHASE  = 2'd1;
-  localparam logic [1:0] SELECT_SOURCE = 2'd2;
+  localparam logic [1:0] SELECT_FREQ    = 2'd0;
+  localparam logic [1:0] SELECT_PHASE   = 2'd1;
+  localparam logic [1:0] SELECT_SOURCE  = 2'd2;
+  localparam logic [1:0] SELECT_CONTROL = 2'd3;
 
   // ==========================================================================
   // Reset copies
@@ -49,9 +50,10 @@
   // Settings
   // ==========================================================================
 
-  logic [31:0] freq   [NUM_TILES];
-  logic [31:0] phase  [NUM_TILES];
-  logic [1:0]  source [NUM_TILES];
+  logic [31:0] freq    [NUM_TILES];
+  logic [31:0] phase   [NUM_TILES];
+  logic [1:0]  source  [NUM_TILES];
+  logic        control [NUM_TILES];
 
   // ==========================================================================
   // Command intake
@@ -75,20 +77,24 @@
   logic [NUM_TILES-1:0] write_freq;
   logic [NUM_TILES-1:0] write_phase;
   logic [NUM_TILES-1:0] write_source;
+  logic [NUM_TILES-1:0] write_control;
   logic [31:0]          write_data_q;
   logic [31:0]          write_mask;
   logic [NUM_TILES-1:0] read_freq;
   logic [NUM_TILES-1:0] read_phase;
   logic [NUM_TILES-1:0] read_source;
+  logic [NUM_TILES-1:0] read_control;
 
   always_ff @(posedge clk) begin
     for (int n = 0; n < NUM_TILES; n++) begin
-      write_freq[n]   <= (write_channel == 4'(n)) & (write_register == SELECT_FREQ);
-      write_phase[n]  <= (write_channel == 4'(n)) & (write_register == SELECT_PHASE);
-      write_source[n] <= (write_channel == 4'(n)) & (write_register == SELECT_SOURCE);
-      read_freq[n]    <= (read_channel == 4'(n)) & (read_register == SELECT_FREQ);
-      read_phase[n]   <= (read_channel == 4'(n)) & (read_register == SELECT_PHASE);
-      read_source[n]  <= (read_channel == 4'(n)) & (read_register == SELECT_SOURCE);
+      write_freq[n]    <= (write_channel == 4'(n)) & (write_register == SELECT_FREQ);
+      write_phase[n]   <= (write_channel == 4'(n)) & (write_register == SELECT_PHASE);
+      write_source[n]  <= (write_channel == 4'(n)) & (write_register == SELECT_SOURCE);
+      write_control[n] <= (write_channel == 4'(n)) & (write_register == SELECT_CONTROL);
+      read_freq[n]     <= (read_channel == 4'(n)) & (read_register == SELECT_FREQ);
+      read_phase[n]    <= (read_channel == 4'(n)) & (read_register == SELECT_PHASE);
+      read_source[n]   <= (read_channel == 4'(n)) & (read_register == SELECT_SOURCE);
+      read_control[n]  <= (read_channel == 4'(n)) & (read_register == SELECT_CONTROL);
     end
     cfg_channel  <= write_channel;
     cfg_register <= write_register;
@@ -112,10 +118,12 @@
     for (int n = 0; n < NUM_TILES; n++) begin
       write_old  = write_old  | ({32{write_freq[n]}}  & freq[n])
                               | ({32{write_phase[n]}} & phase[n])
-                              | ({32{write_source[n]}} & {30'd0, source[n]});
+                              | ({32{write_source[n]}} & {30'd0, source[n]})
+                              | ({32{write_control[n]}} & {31'd0, control[n]});
       read_value = read_value | ({32{read_freq[n]}}  & freq[n])
                               | ({32{read_phase[n]}} & phase[n])
-                              | ({32{read_source[n]}} & {30'd0, source[n]});
+                              | ({32{read_source[n]}} & {30'd0, source[n]})
+                              | ({32{read_control[n]}} & {31'd0, control[n]});
     end
   end
 
@@ -127,7 +135,7 @@
   //   S    command copied
   //   S+1  merged value (cfg_data)
   //   S+2  settings written, cfg_write loaded
-  //   S+3  spine register (ddc_config_bus)
+  //   S+3  spine register (ddc_config_bus), staged STOP
   //   S+4  tile or source-select input register
   //   S+5  staged register written, acknowledge toggled
   logic [4:0] write_stage;
@@ -165,23 +173,26 @@
   // ==========================================================================
 
   // Per-channel copies of the reset and registered write strobes keep the
-  // reset and enable nets of the 1,056 setting bits to one word each.
+  // reset and enable nets of the 1,072 setting bits to one word each.
   logic [NUM_TILES-1:0] freq_write;
   logic [NUM_TILES-1:0] phase_write;
   logic [NUM_TILES-1:0] source_write;
+  logic [NUM_TILES-1:0] control_write;
 
   always_ff @(posedge clk) begin
     freq_write    <= write_freq & {NUM_TILES{write_stage[0]}};
     phase_write   <= write_phase & {NUM_TILES{write_stage[0]}};
     source_write  <= write_source & {NUM_TILES{write_stage[0]}};
+    control_write <= write_control & {NUM_TILES{write_stage[0]}};
   end
 
   for (genvar n = 0; n < NUM_TILES; n++) begin : g_channel
     always_ff @(posedge clk) begin
       if (channel_reset[n]) begin
-        freq[n]   <= '0;
-        phase[n]  <= '0;
-        source[n] <= '0;
+        freq[n]    <= '0;
+        phase[n]   <= '0;
+        source[n]  <= '0;
+        control[n] <= 1'b0;
       end
       else begin
         if (freq_write[n])
@@ -190,6 +201,8 @@
           phase[n] <= cfg_data;
         if (source_write[n])
           source[n] <= cfg_data[1:0];
+        if (control_write[n])
+          control[n] <= cfg_data[0];
       end
     end
   end
diff -ruN a/rtl/top/ddc_top.sv b/rtl/top/ddc_top.sv
--- a/rtl/top/ddc_top.sv	2026-12-21 17:52:36.565484507 +0000
+++ b/rtl/top/ddc_top.sv	2026-12-21 17:52:34.839634302 +0000
@@ -71,6 +71,7 @@
   logic east_run_en;
   logic east_nco_sync;
   logic pin_rst_n;
+  logic pin_nco_sync;
   logic register_reset;
   logic core_reset;
 
@@ -86,6 +87,7 @@
     .east_run_en    (east_run_en),
     .east_nco_sync  (east_nco_sync),
     .pin_rst_n      (pin_rst_n),
+    .pin_nco_sync   (pin_nco_sync),
     .register_reset (register_reset),
     .core_reset     (core_reset)
   );
@@ -221,6 +223,32 @@
   );
 
   // ==========================================================================
+  // Channel stop
+  // ==========================================================================
+
+  logic [NUM_TILES-1:0] channel_run;
+  logic [NUM_TILES-1:0] tile_run;
+
+  ddc_channel_stop #(
+    .NUM_TILES  (NUM_TILES),
+    .WEST_TILES (WEST_TILES)
+  ) u_channel_stop (
+    .clk          (clk),
+    .reset        (crossing_reset),
+    .pin_nco_sync (pin_nco_sync),
+    .west_rst_n   (west_rst_n),
+    .west_run_en  (west_run_en),
+    .east_rst_n   (east_rst_n),
+    .east_run_en  (east_run_en),
+    .cfg_write    (cfg_write),
+    .cfg_channel  (cfg_channel),
+    .cfg_register (cfg_register),
+    .cfg_stop     (cfg_data[0]),
+    .channel_run  (channel_run),
+    .tile_run     (tile_run)
+  );
+
+  // ==========================================================================
   // ADC ingress and broadcast
   // ==========================================================================
 
@@ -278,7 +306,7 @@
     logic [3:0]  tile_scan_out;
 
     assign tile_rst_n    = WEST ? west_rst_n       : east_rst_n;
-    assign tile_run_en   = WEST ? west_run_en      : east_run_en;
+    assign tile_run_en   = tile_run[i];
     assign tile_nco_sync = WEST ? west_nco_sync    : east_nco_sync;
     assign cfg_address   = WEST ? west_cfg_address : east_cfg_address;
     assign tile_cfg_data = WEST ? west_cfg_data    : east_cfg_data;
@@ -287,7 +315,7 @@
       .clk          (clk),
       .scan_en      (scan_en),
       .rst_n        (tile_rst_n),
-      .run_en       (tile_run_en),
+      .run_en       (channel_run[i]),
       .nco_sync     (tile_nco_sync),
       .source_write (source_write[i]),
       .source_data  (tile_cfg_data[1:0]),
@@ -318,7 +346,7 @@
     ddc_jesd_egress u_egress (
       .clk        (clk),
       .scan_en    (scan_en),
-      .run_en     (tile_run_en),
+      .run_en     (channel_run[i]),
       .tile_data  (out_data),
       .tile_valid (out_valid),
       .jesd_data  (jesd_data[32*i +: 32]),
