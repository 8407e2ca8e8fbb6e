--- a/rtl/nsv.sv
+++ b/rtl/nsv.sv
@@ -186,7 +186,7 @@
   // Register access from the ring
   logic        register_write;
   logic [7:0]  register_address;
-  logic [8:0]  register_write_data;
+  logic [15:0] register_write_data;
   logic [31:0] register_read_data;
   logic        store_read_request;
   logic [6:0]  store_read_address;
--- a/rtl/nsv_load.sv
+++ b/rtl/nsv_load.sv
@@ -152,7 +152,7 @@
       TARGET_INDEX:       last_address = 10'd63;
       TARGET_SCHEDULE:    last_address = 10'd511;
       TARGET_TABLE:       last_address = 10'd127;
-      TARGET_CONFIG:      last_address = 10'd7;
+      TARGET_CONFIG:      last_address = 10'd8;
       default:            last_address = 10'd31;
     endcase
   end
--- a/rtl/nsv_ring.sv
+++ b/rtl/nsv_ring.sv
@@ -18,7 +18,7 @@
   // Register access in the core
   output logic        register_write,
   output logic [7:0]  register_address,
-  output logic [8:0]  register_write_data,
+  output logic [15:0] register_write_data,
   input  logic [31:0] register_read_data,
 
   // Solution store
@@ -103,7 +103,7 @@
   logic        handshake_open;
   logic        held_write;
   logic [7:0]  held_register;
-  logic [8:0]  held_data;
+  logic [15:0] held_data;
 
   logic        hold_valid;
   logic [7:0]  hold_register;
@@ -221,7 +221,7 @@
       if (write_waiting) begin
         write_waiting <= 1'b0;
         request       <= data_flit;
-        held_data     <= ring_in_data[8:0];
+        held_data     <= ring_in_data[15:0];
       end
 
       if (answer_done) begin
--- a/rtl/nsv_sequencer.sv
+++ b/rtl/nsv_sequencer.sv
@@ -71,7 +71,7 @@
   // Register access from the ring
   input  logic             register_write,
   input  logic [7:0]       register_address,
-  input  logic [8:0]       register_write_data,
+  input  logic [15:0]      register_write_data,
   output logic [31:0]      register_read_data,
 
   // Configuration
@@ -86,6 +86,12 @@
   localparam logic [7:0] ADDRESS_OVERRUN_COUNT = 8'd18;
   localparam logic [7:0] ADDRESS_DIODE_STATE   = 8'd19;
   localparam logic [7:0] ADDRESS_CLEAR         = 8'd20;
+  localparam logic [7:0] ADDRESS_STEP_LIMIT    = 8'd8;
+  localparam logic [7:0] ADDRESS_STEP_CYCLES   = 8'd21;
+  localparam logic [7:0] ADDRESS_LATE_COUNT    = 8'd22;
+
+  // 1 us at 960 MHz
+  localparam logic [15:0] STEP_LIMIT_RESET = 16'd960;
 
   // Fetch queue depth, enough for one word a cycle with registered credit
   localparam int QUEUE_DEPTH = 3;
@@ -112,12 +118,18 @@
   logic        write_dropped_sticky;
   logic [31:0] step_count;
   logic [31:0] overrun_count;
+  logic [15:0] step_limit;
+  logic [15:0] step_cycles;
+  logic [31:0] late_count;
+  logic        late_sticky;
   logic        idle;
 
   // Configuration writes, from a load packet or the ring
   logic        ring_config;
   logic        ring_config_accepted;
   logic        ring_clear;
+  logic        ring_limit;
+  logic        limit_write;
   logic        set_write;
   logic [2:0]  set_address;
   logic [8:0]  set_data;
@@ -125,9 +137,22 @@
   assign ring_config          = register_write & (register_address <= 8'd7);
   assign ring_config_accepted = ring_config & idle;
   assign ring_clear           = register_write & (register_address == ADDRESS_CLEAR);
-  assign set_write            = config_write | ring_config_accepted;
+  assign ring_limit           = register_write & (register_address == ADDRESS_STEP_LIMIT);
+  assign set_write            = (config_write & ~load_address[3]) | ring_config_accepted;
   assign set_address          = config_write ? load_address[2:0] : register_address[2:0];
-  assign set_data             = config_write ? load_data[8:0] : register_write_data;
+  assign set_data             = config_write ? load_data[8:0] : register_write_data[8:0];
+
+  // STEP_LIMIT changes no program state, so its write leaves factors_valid
+  // and the schedule read-ahead alone
+  assign limit_write = (config_write & load_address[3]) | (ring_limit & idle);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      step_limit <= STEP_LIMIT_RESET;
+    end else if (limit_write) begin
+      step_limit <= config_write ? load_data[15:0] : register_write_data;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -165,12 +190,15 @@
       8'd5:                  register_read_data = {23'd0, solve_start};
       8'd6:                  register_read_data = {23'd0, solve_end};
       8'd7:                  register_read_data = {23'd0, event_solve};
-      ADDRESS_STATUS:        register_read_data = {25'd0, write_dropped_sticky, source_short_sticky,
-                                                   load_error_sticky, overrun_sticky, singular_mark,
-                                                   factors_valid, idle};
+      ADDRESS_STEP_LIMIT:    register_read_data = {16'd0, step_limit};
+      ADDRESS_STATUS:        register_read_data = {24'd0, late_sticky, write_dropped_sticky,
+                                                   source_short_sticky, load_error_sticky,
+                                                   overrun_sticky, singular_mark, factors_valid, idle};
       ADDRESS_STEP_COUNT:    register_read_data = step_count;
       ADDRESS_OVERRUN_COUNT: register_read_data = overrun_count;
       ADDRESS_DIODE_STATE:   register_read_data = diode_state;
+      ADDRESS_STEP_CYCLES:   register_read_data = {16'd0, step_cycles};
+      ADDRESS_LATE_COUNT:    register_read_data = late_count;
       default:               register_read_data = 32'd0;
     endcase
   end
@@ -775,6 +803,27 @@
   end
 
   // ==========================================================================
+  // Step length
+  // ==========================================================================
+
+  // The timer starts in the cycle after the gate beat and step_done_next
+  // comes 2 cycles after the step end F, so the timer then holds F minus
+  // the cycle of the gate beat. It is set before it counts, so it needs no
+  // reset.
+  logic [15:0] step_timer;
+  logic        step_late;
+
+  assign step_late = step_timer > step_limit;
+
+  always_ff @(posedge clk) begin
+    if ((state == STEP_IDLE) & gate_valid) begin
+      step_timer <= 16'd0;
+    end else if ((state != STEP_IDLE) & (step_timer != 16'hffff)) begin
+      step_timer <= step_timer + 16'd1;
+    end
+  end
+
+  // ==========================================================================
   // Status
   // ==========================================================================
 
@@ -789,6 +838,9 @@
       write_dropped_sticky <= 1'b0;
       step_count           <= 32'd0;
       overrun_count        <= 32'd0;
+      step_cycles          <= 16'd0;
+      late_count           <= 32'd0;
+      late_sticky          <= 1'b0;
     end else begin
       // Elimination outcome
       if ((state == STEP_MAP) & map_done) begin
@@ -813,6 +865,12 @@
           overrun_count <= overrun_count + 32'd1;
         end
       end
+      if (step_done_next) begin
+        step_cycles <= step_timer;
+        if (step_late) begin
+          late_count <= late_count + 32'd1;
+        end
+      end
 
       // Sticky bits, set winning over a clear in the same cycle
       if (ring_clear) begin
@@ -820,6 +878,7 @@
         load_error_sticky    <= load_error_sticky & ~register_write_data[4];
         source_short_sticky  <= source_short_sticky & ~register_write_data[5];
         write_dropped_sticky <= write_dropped_sticky & ~register_write_data[6];
+        late_sticky          <= late_sticky & ~register_write_data[7];
       end
       if ((state == STEP_DEVICES) & decided & device_changed & resolve) begin
         overrun_sticky <= 1'b1;
@@ -830,9 +889,12 @@
       if (source_short) begin
         source_short_sticky <= 1'b1;
       end
-      if (ring_config & ~idle) begin
+      if ((ring_config | ring_limit) & ~idle) begin
         write_dropped_sticky <= 1'b1;
       end
+      if (step_done_next & step_late) begin
+        late_sticky <= 1'b1;
+      end
     end
   end
 
