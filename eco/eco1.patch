diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-24 15:01:02.206395032 +0000
+++ b/design.json	2026-12-24 15:51:05.904165160 +0000
@@ -6,6 +6,8 @@
     "rtl/common/clk_gate.sv",
     "rtl/common/clk_mux2.sv",
     "rtl/common/clk_gfmux.sv",
+    "rtl/common/cell_or2.sv",
+    "rtl/common/cell_and2.sv",
     "rtl/port/ekf_ucode_pkg.sv",
     "rtl/port/ekf_mul.sv",
     "rtl/port/ekf_add.sv",
diff -ruN a/rtl/common/cell_and2.sv b/rtl/common/cell_and2.sv
--- a/rtl/common/cell_and2.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/common/cell_and2.sv	2026-12-24 16:42:49.129013977 +0000
@@ -0,0 +1,17 @@
+// ============================================================================
+// cell_and2.sv : AND gate kept as a library cell
+// ============================================================================
+
+module cell_and2 (
+  input  logic a,
+  input  logic b,
+  output logic y
+);
+
+  AND2x2_ASAP7_75t_R u_and (
+    .A (a),
+    .B (b),
+    .Y (y)
+  );
+
+endmodule
diff -ruN a/rtl/common/cell_or2.sv b/rtl/common/cell_or2.sv
--- a/rtl/common/cell_or2.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/common/cell_or2.sv	2026-12-24 16:42:49.128541951 +0000
@@ -0,0 +1,17 @@
+// ============================================================================
+// cell_or2.sv : OR gate kept as a library cell
+// ============================================================================
+
+module cell_or2 (
+  input  logic a,
+  input  logic b,
+  output logic y
+);
+
+  OR2x2_ASAP7_75t_R u_or (
+    .A (a),
+    .B (b),
+    .Y (y)
+  );
+
+endmodule
diff -ruN a/rtl/top/aladfar_acq.sv b/rtl/top/aladfar_acq.sv
--- a/rtl/top/aladfar_acq.sv	2026-12-24 15:01:02.185826847 +0000
+++ b/rtl/top/aladfar_acq.sv	2026-12-24 16:42:49.126836191 +0000
@@ -140,6 +140,8 @@
   logic       core_rst;
   logic [7:0] port_rst_n;
   logic [7:0] port_rst;
+  logic [7:0] port_stopped;
+  logic [7:0] port_off;
 
   clk_mux2 u_core_clk_mux (
     .clk0    (clk_core),
@@ -165,6 +167,16 @@
     .q   (port_rst)
   );
 
+  // A stopped port is taken out as if it were held in reset. The gates are
+  // kept as cells, so that each port's reset net is driven through them.
+  for (genvar n = 0; n < 8; n++) begin : g_port_off
+    cell_or2 u_port_off (
+      .a (port_rst[n]),
+      .b (port_stopped[n]),
+      .y (port_off[n])
+    );
+  end
+
   assign scan_out = 4'd0;
 
   // ==========================================================================
@@ -197,11 +209,12 @@
   logic              cfg_busy;
 
   logic [7:0][1:0]   status_top;
+  logic [7:0][1:0]   status_live;
 
   axis_rx u_axis_rx (
     .clk            (core_clk),
     .rst            (core_rst),
-    .port_reset     (port_rst),
+    .port_reset     (port_off),
     .s_axis_tdata   (s_axis_tdata),
     .s_axis_tvalid  (s_axis_tvalid),
     .s_axis_tlast   (s_axis_tlast),
@@ -211,7 +224,7 @@
     .queue_data     (queue_data),
     .report_valid   (parser_report_valid),
     .report         (parser_report),
-    .port_status    (status_top),
+    .port_status    (status_live),
     .time_count     (time_count),
     .rates          (rates),
     .rates_pending  (rates_pending),
@@ -229,7 +242,7 @@
     desc_queue u_desc_queue (
       .clk        (core_clk),
       .clear      (core_rst),
-      .port_reset (port_rst[n]),
+      .port_reset (port_off[n]),
       .push       (queue_push[n]),
       .push_data  (queue_data),
       .pop        (queue_pop[n]),
@@ -277,7 +290,9 @@
   state_engine u_state_engine (
     .clk            (core_clk),
     .rst            (core_rst),
-    .port_reset     (port_rst),
+    .port_reset     (port_off),
+    .port_restart   (port_rst),
+    .port_stopped   (port_stopped),
     .time_high      (time_count[23:11]),
     .queue_head     (queue_head),
     .queue_dead     (queue_dead),
@@ -381,7 +396,7 @@
       .DATA_WIDTH (56)
     ) u_req_stage (
       .clk       (core_clk),
-      .clear     (core_rst | port_rst[n]),
+      .clear     (core_rst | port_off[n]),
       .flags_in  ({req_valid_top[n], rsp_credit_top[n]}),
       .data_in   ({req_data_top, time_count}),
       .flags_out ({req_valid_port[n], rsp_credit_port[n]}),
@@ -394,7 +409,7 @@
       .DATA_WIDTH (32)
     ) u_rsp_stage (
       .clk       (core_clk),
-      .clear     (core_rst | port_rst[n]),
+      .clear     (core_rst | port_off[n]),
       .flags_in  ({rsp_valid_port[n], req_credit_port[n], status_port[n]}),
       .data_in   (rsp_data_port[n]),
       .flags_out ({rsp_valid_top[n], req_credit_top[n], status_top[n]}),
@@ -402,6 +417,11 @@
     );
   end
 
+  // a port that is off reads idle at the high rate
+  for (genvar n = 0; n < 8; n++) begin : g_status
+    assign status_live[n] = status_top[n] & {2{~port_off[n]}};
+  end
+
   // ==========================================================================
   // Port partitions
   // ==========================================================================
diff -ruN a/rtl/top/axis_rx.sv b/rtl/top/axis_rx.sv
--- a/rtl/top/axis_rx.sv	2026-12-24 15:01:02.185955919 +0000
+++ b/rtl/top/axis_rx.sv	2026-12-24 16:42:49.128029880 +0000
@@ -50,6 +50,7 @@
   localparam logic [3:0] CODE_DROP_RESET  = 4'd5;
   localparam logic [3:0] CODE_PORT_STATUS = 4'd7;
   localparam logic [3:0] CODE_MALFORMED   = 4'd8;
+  localparam logic [3:0] CODE_CLAMPED     = 4'd9;
 
   // filter constants after reset
   localparam logic [17:0] DEFAULT_R       = 18'd8192;
@@ -57,6 +58,9 @@
   localparam logic [15:0] DEFAULT_Q_PHASE = 16'd4096;
   localparam logic [15:0] DEFAULT_Q_FREQ  = 16'd16;
 
+  // smallest R for which the filter keeps its variances positive
+  localparam logic [17:0] R_FLOOR         = 18'd737;
+
   typedef enum logic [1:0] {
     P_FIRST,
     P_FILTER,
@@ -86,6 +90,7 @@
   logic         desc_ok;
   logic         desc_full;
   logic         filter_done;
+  logic         filter_r_low;
 
   // ==========================================================================
   // Input side
@@ -151,6 +156,7 @@
   assign desc_ok       = beat_valid & beat_first & beat_last & (beat_type == TYPE_DESCRIPTOR);
   assign desc_full     = queue_full[desc_port];
   assign filter_done   = beat_valid & beat_filter & beat_last;
+  assign filter_r_low  = filter_r_next < R_FLOOR;
 
   // No CFG message may start while the constants change under it.
   assign filter_hold = filter_done;
@@ -185,12 +191,16 @@
         end
       end else if (beat_valid && beat_filter && !beat_last) begin
         report_valid <= 1'b1;
+      end else if (filter_done && filter_r_low) begin
+        report_valid <= 1'b1;
       end
     end
   end
 
   always_ff @(posedge clk) begin
-    if (beat_filter) begin
+    if (beat_filter && beat_last) begin
+      report <= {CODE_CLAMPED, 10'd0, filter_r_next[15:0]};
+    end else if (beat_filter) begin
       report <= {CODE_MALFORMED, 10'd0, 12'd0, TYPE_SET_FILTER};
     end else if (desc_ok) begin
       report <= {port_reset[desc_port] ? CODE_DROP_RESET : CODE_DROP_FULL, desc_port, desc_onu, 16'd0};
@@ -270,7 +280,7 @@
         filter_r_next <= beat[17:0];
       end
       if (filter_done) begin
-        filter_r       <= filter_r_next;
+        filter_r       <= filter_r_low ? R_FLOOR : filter_r_next;
         filter_q_angle <= beat[47:32];
         filter_q_phase <= beat[31:16];
         filter_q_freq  <= beat[15:0];
diff -ruN a/rtl/top/req_tx.sv b/rtl/top/req_tx.sv
--- a/rtl/top/req_tx.sv	2026-12-24 15:01:02.186138151 +0000
+++ b/rtl/top/req_tx.sv	2026-12-24 16:42:49.127279653 +0000
@@ -6,6 +6,10 @@
   input  logic         clk,
   input  logic         rst,
   input  logic [7:0]   port_reset,
+  input  logic [7:0]   port_restart,
+  input  logic [7:0]   port_overdue,
+  output logic [7:0]   port_stopped,
+  output logic [7:0]   port_ready,
 
   // INIT from the state engine
   input  logic         init_valid,
@@ -82,6 +86,45 @@
     end
   end
 
+  // Stopped ports. A port takes a CFG at once, so a CFG whose credit has
+  // not come back after 48 cycles means that the port clock has stopped.
+  // An INIT may wait longer in the port (behind a burst that runs on over
+  // a core reset), so its wait does not count; a stop behind an INIT is
+  // found by the state engine from an overdue response. A stopped port is
+  // held off until its own reset.
+  localparam logic [5:0] STOP_LAST = 6'd47;
+
+  logic [7:0]      last_cfg;
+  logic [7:0][5:0] credit_wait;
+
+  assign port_ready = credit & ~cfg_pending;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      last_cfg <= '0;
+    end else begin
+      last_cfg <= (last_cfg | (start_cfg ? cfg_mask : 8'd0)) & ~(start_init ? init_onehot : 8'd0);
+    end
+  end
+
+  for (genvar n = 0; n < 8; n++) begin : g_stop
+    always_ff @(posedge clk) begin
+      if (rst || credit[n] || !last_cfg[n] || port_reset[n]) begin
+        credit_wait[n] <= '0;
+      end else if (credit_wait[n] != STOP_LAST) begin
+        credit_wait[n] <= credit_wait[n] + 6'd1;
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (rst) begin
+        port_stopped[n] <= 1'b0;
+      end else begin
+        port_stopped[n] <= (port_stopped[n] | (credit_wait[n] == STOP_LAST) | port_overdue[n]) & ~port_restart[n];
+      end
+    end
+  end
+
   // beat contents
   always_comb begin
     beat_data = '0;
diff -ruN a/rtl/top/state_engine.sv b/rtl/top/state_engine.sv
--- a/rtl/top/state_engine.sv	2026-12-24 15:01:02.186280679 +0000
+++ b/rtl/top/state_engine.sv	2026-12-24 16:42:49.127652933 +0000
@@ -6,6 +6,8 @@
   input  logic                  clk,
   input  logic                  rst,
   input  logic [7:0]            port_reset,
+  input  logic [7:0]            port_restart,
+  output logic [7:0]            port_stopped,
   input  logic [12:0]           time_high,
 
   // descriptor queues
@@ -105,11 +107,17 @@
   logic [12:0]  init_prev_hi;
   logic         init_zero;
   logic         init_sent;
+  logic [7:0]   port_overdue;
+  logic [7:0]   port_ready;
 
   req_tx u_req_tx (
     .clk            (clk),
     .rst            (rst),
     .port_reset     (port_reset),
+    .port_restart   (port_restart),
+    .port_overdue   (port_overdue),
+    .port_stopped   (port_stopped),
+    .port_ready     (port_ready),
     .init_valid     (init_valid),
     .init_port      (init_port),
     .init_tag       (init_tag),
@@ -218,6 +226,7 @@
   logic        do_drain_rec;
   logic        do_drain_queue;
   logic        do_retire;
+  logic        dispatch_open;
   logic        do_dispatch;
   logic        retire_match;
   logic        retire_write;
@@ -244,10 +253,76 @@
   assign do_drain_rec   = scanning & rec0_dead;
   assign do_drain_queue = scanning & ~rec0_dead & ~queue_empty[scan_port] & queue_dead[scan_port];
   assign do_retire      = scanning & ~rec0_dead & ~do_drain_queue & rsp_full[scan_port] & ~clear_active;
-  assign do_dispatch    = scanning & ~rec0_dead & ~do_drain_queue & ~do_retire
+  assign dispatch_open  = scanning & ~rec0_dead & ~do_drain_queue & ~do_retire
                         & ~queue_empty[scan_port] & ~rec_valid[scan_port][1]
                         & ~port_reset[scan_port] & ~init_valid;
 
+  // A port is dispatched only while the top holds its request credit and
+  // owes it no CFG, so that no INIT waits for a stopped port. The gate is
+  // kept as a cell, so that the dispatch net is driven through it.
+  cell_and2 u_dispatch_gate (
+    .a (dispatch_open),
+    .b (port_ready[scan_port]),
+    .y (do_dispatch)
+  );
+
+  // A port answers the oldest record within about 110 time units of its
+  // grant start, or at once with NO_BURST when a SET_TIME has moved the time
+  // count past its window. A record whose grant block has passed and that is
+  // still unanswered over three ticks of 2,048 cycles (4,096 to 6,144
+  // cycles) means that the port clock has stopped. The oldest record of the
+  // scanned port is registered before the check.
+  logic             due_live;
+  logic [2:0]       due_port;
+  logic [12:0]      due_hi;
+  logic [12:0]      record_age;
+  logic             record_due;
+  logic [10:0]      due_prescaler;
+  logic             due_tick;
+  logic [7:0]       due_seen;
+  logic [7:0][1:0]  due_ticks;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      due_live <= 1'b0;
+    end else begin
+      due_live <= rec0_live & ~port_reset[scan_port];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    due_port <= scan_port;
+    due_hi   <= rec_hi[scan_port][0];
+  end
+
+  assign record_age = time_high - due_hi;
+  assign record_due = due_live & ~record_age[12] & (record_age[11:0] != 12'd0);
+  assign due_tick   = (due_prescaler == 11'h7ff);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      due_prescaler <= '0;
+    end else begin
+      due_prescaler <= due_prescaler + 11'd1;
+    end
+  end
+
+  for (genvar n = 0; n < 8; n++) begin : g_due
+    always_ff @(posedge clk) begin
+      if (rst || rec_pop[n] || port_reset[n]) begin
+        due_seen[n]  <= 1'b0;
+        due_ticks[n] <= '0;
+      end else if (due_tick) begin
+        due_seen[n]  <= 1'b0;
+        due_ticks[n] <= due_seen[n] ? due_ticks[n] + {1'b0, due_ticks[n] != 2'd3} : 2'd0;
+      end else if (record_due && due_port == 3'(n)) begin
+        due_seen[n]  <= 1'b1;
+      end
+    end
+
+    assign port_overdue[n] = (due_ticks[n] == 2'd3);
+  end
+
   assign retire_match = rec0_live & (rec_tag[scan_port][0] == rsp_tag[scan_port]) & rsp_known[scan_port];
   assign retire_write = do_retire & retire_match & (rsp_code[scan_port] == 2'd1);
 
diff -ruN a/tb/models/AND2x2_ASAP7_75t_R.sv b/tb/models/AND2x2_ASAP7_75t_R.sv
--- a/tb/models/AND2x2_ASAP7_75t_R.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/models/AND2x2_ASAP7_75t_R.sv	2026-12-24 15:51:05.485873575 +0000
@@ -0,0 +1,13 @@
+// ============================================================================
+// AND2x2_ASAP7_75t_R.sv : simulation model of the library AND gate
+// ============================================================================
+
+module AND2x2_ASAP7_75t_R (
+  input  logic A,
+  input  logic B,
+  output logic Y
+);
+
+  assign Y = A & B;
+
+endmodule
diff -ruN a/tb/models/OR2x2_ASAP7_75t_R.sv b/tb/models/OR2x2_ASAP7_75t_R.sv
--- a/tb/models/OR2x2_ASAP7_75t_R.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/models/OR2x2_ASAP7_75t_R.sv	2026-12-24 15:51:05.485591927 +0000
@@ -0,0 +1,13 @@
+// ============================================================================
+// OR2x2_ASAP7_75t_R.sv : simulation model of the library OR gate
+// ============================================================================
+
+module OR2x2_ASAP7_75t_R (
+  input  logic A,
+  input  logic B,
+  output logic Y
+);
+
+  assign Y = A | B;
+
+endmodule
