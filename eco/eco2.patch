diff -ruN a/rtl/top/aladfar_acq.sv b/rtl/top/aladfar_acq.sv
--- a/rtl/top/aladfar_acq.sv	2026-12-25 21:33:11.998609286 +0000
+++ b/rtl/top/aladfar_acq.sv	2026-12-25 21:33:12.009925247 +0000
@@ -214,7 +214,6 @@
   axis_rx u_axis_rx (
     .clk            (core_clk),
     .rst            (core_rst),
-    .port_reset     (port_off),
     .s_axis_tdata   (s_axis_tdata),
     .s_axis_tvalid  (s_axis_tvalid),
     .s_axis_tlast   (s_axis_tlast),
diff -ruN a/rtl/top/axis_rx.sv b/rtl/top/axis_rx.sv
--- a/rtl/top/axis_rx.sv	2026-12-25 21:33:11.998074174 +0000
+++ b/rtl/top/axis_rx.sv	2026-12-25 21:33:12.010021187 +0000
@@ -5,7 +5,6 @@
 module axis_rx (
   input  logic        clk,
   input  logic        rst,
-  input  logic [7:0]  port_reset,
 
   input  logic [63:0] s_axis_tdata,
   input  logic        s_axis_tvalid,
@@ -47,7 +46,6 @@
   localparam logic [3:0] TYPE_QUERY         = 4'd5;
 
   localparam logic [3:0] CODE_DROP_FULL   = 4'd4;
-  localparam logic [3:0] CODE_DROP_RESET  = 4'd5;
   localparam logic [3:0] CODE_PORT_STATUS = 4'd7;
   localparam logic [3:0] CODE_MALFORMED   = 4'd8;
   localparam logic [3:0] CODE_CLAMPED     = 4'd9;
@@ -203,7 +201,7 @@
     end else if (beat_filter) begin
       report <= {CODE_MALFORMED, 10'd0, 12'd0, TYPE_SET_FILTER};
     end else if (desc_ok) begin
-      report <= {port_reset[desc_port] ? CODE_DROP_RESET : CODE_DROP_FULL, desc_port, desc_onu, 16'd0};
+      report <= {CODE_DROP_FULL, desc_port, desc_onu, 16'd0};
     end else if (beat_type == TYPE_QUERY && beat_last) begin
       report <= {CODE_PORT_STATUS, 10'd0, port_status};
     end else begin
diff -ruN a/tests/cases/generate.py b/tests/cases/generate.py
--- a/tests/cases/generate.py	2026-12-25 21:33:12.000792845 +0000
+++ b/tests/cases/generate.py	2026-12-25 21:33:12.011427881 +0000
@@ -965,6 +965,9 @@
 # clk_core cycles from the second of two back-to-back descriptors to the stop,
 # while the second waits for the credit of the first
 CREDIT_WAIT_STOP = 18
+# clk_core cycles from a SET_FILTER to a run of descriptors for a port with
+# stopped clocks, so that the credit wait of its CFG ends inside the run
+CREDIT_WAIT_FILL = 43
 # Window of the DROP_RESET reports of a port found stopped by an overdue
 # response, in clk_core cycles from the end of its oldest record's grant block
 # (or from the SET_TIME that moves the time count past it). The top counts
@@ -1263,13 +1266,81 @@
     plan.sync()
 
 
+DROP_HELD = 5
+DROP_STOPPED = 0
+DROP_NAMES = {'flight': 'in flight', 'queued': 'queued', 'full': 'queue full', 'either': 'queued or queue full'}
+
+
+def drop_run(plan, port, first_onu, start, outcomes, rule=R_PROMPT, note=''):
+    """Silent descriptors of one port back to back, grants 10 units apart; returns the next grant start."""
+    for index, outcome in enumerate(outcomes):
+        flags = F_NOWAIT | (F_MAY_DROP_FULL if outcome in ('full', 'either') else 0)
+        report = top.DROP_FULL if outcome == 'full' else top.DROP_RESET
+        plan.desc(port, first_onu + index, False, start=start + 10 * index, lead='earliest', action=A_NONE,
+                  flags=flags, model=False, report=report, rule=rule_word(rule, T_DESC, plan.descriptors),
+                  note='%s, %s' % (DROP_NAMES[outcome], note))
+    return start + 10 * len(outcomes)
+
+
+def stop_drop_order(plan, time0):
+    """Port 5 is reset and port 0 taken as stopped with full queues; DROP_RESET keeps descriptor order."""
+    # Once the scan of the state engine reaches a port that is off, it
+    # drains one entry a cycle and stays there while descriptors keep
+    # coming, so whether a run into a port already off finds its queue full
+    # depends on the scan position. Each port is therefore filled while it
+    # is live and cannot dispatch, and taken off inside a back-to-back run.
+    # Up to the second cycle after that the queue is still full wherever
+    # the scan is, so those descriptors must give DROP_FULL.
+    held, stopped = DROP_HELD, DROP_STOPPED
+    start = time0 + 400
+
+    # port 5: two INITs in flight, four queued, reset inside a run
+    start = drop_run(plan, held, 100, start, ['flight'] * 2, R_RECOVERY, 'port live')
+    plan.wait(80)
+    start = drop_run(plan, held, 102, start, ['queued'] * 4, R_RECOVERY, 'port live')
+    plan.wait(20)
+    start = drop_run(plan, held, 106, start, ['full'], note='port live')
+    plan.port_event([held], E_RESET, offset=1)
+    start = drop_run(plan, held, 107, start, ['full'] * 5 + ['either'], note='across the port reset')
+    plan.wait(100)
+
+    # port 0: four queued while its CFG waits for credit, stopped inside a run
+    plan.port_event([stopped], E_STOP)
+    plan.wait(40)
+    plan.set_filter(other_cfg())
+    plan.wait(CREDIT_WAIT_FILL)
+    start = drop_run(plan, stopped, 100, start, ['queued'] * 4, note='CFG not taken')
+    start = drop_run(plan, stopped, 104, start, ['full'] * 4 + ['either'] * 3, note='across the stop')
+    plan.wait(100)
+
+    # both ports off for longer
+    start = drop_run(plan, held, 120, start, ['queued'] * 4 + ['either'] * 2, note='port in reset')
+    plan.wait(40)
+    drop_run(plan, stopped, 120, start, ['queued'] * 4 + ['either'] * 2, note='port stopped')
+    plan.sync(query=True, off=[held, stopped])
+
+    # both ports back in service
+    plan.port_event([held], E_RELEASE)
+    time1 = time0 + 0x200
+    plan.set_time(time1)
+    stream = Stream(plan, time1)
+    stream.event([stopped], E_START, 20)
+    stream.event([stopped], E_RESET, 20, 2)
+    stream.event([stopped], E_RELEASE, 20, 2 + RESET_HOLD)
+    stream.desc(held, 10, 60, rate_low=False, note='after the port reset')
+    stream.desc(stopped, 10, 62, rate_low=True, note='after the port reset')
+    stream.emit()
+    plan.sync()
+
+
 def port_stop(plan):
     block = 0x2C0000 >> 11
     plan.set_time(block << 11)
     plan.set_inflation(RATES)
     plan.stalls_anywhere()
     plan.sync()
-    for index, episode in enumerate((stop_overdue, stop_before_send, stop_in_burst, stop_in_filter, stop_in_reset)):
+    episodes = (stop_overdue, stop_before_send, stop_in_burst, stop_in_filter, stop_in_reset, stop_drop_order)
+    for index, episode in enumerate(episodes):
         time = ((block + 8 * (index + 1)) << 11) | (0x730 if episode is stop_in_burst else 0)
         if episode is not stop_in_filter:
             plan.set_time(time)
diff -ruN a/tests/cases/port_stop.hex b/tests/cases/port_stop.hex
--- a/tests/cases/port_stop.hex	2026-12-25 21:33:11.999639736 +0000
+++ b/tests/cases/port_stop.hex	2026-12-25 21:33:12.011710881 +0000
@@ -1,5 +1,5 @@
 // generated by tests/cases/generate.py from model/top.py, model/filter.py and model/channel.py
-// run port_stop: 324 records of 16 words, do not edit
+// run port_stop: 380 records of 16 words, do not edit
 // SET_TIME 0x2c0000
 0200000000000101
 20000000002c0000
@@ -5460,6 +5460,958 @@
 // sync
 0300000000000000
 0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+// SET_TIME 0x2d8000
+0200000000000101
+20000000002d8000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+// desc 255 port 5 onu 100 high start 0x2d8190 silent in flight, port live
+010180000000ff00
+1b900000002d8190
+0000c80000ff0002
+0000000000000000
+5b90000000000000
+0000000000000000
+0000000000000000
+002840ac00f55d40
+000ed30200d7ef55
+0050400c00b3d075
+000f5b3e00f4b503
+00408c3b00bf9445
+00230e8f00e50171
+00f71fb0000920d2
+0044043c00bc2b83
+002d8190000000ff
+// desc 256 port 5 onu 101 high start 0x2d819a silent in flight, port live
+010180000000ff00
+1b940000002d819a
+0000c80001000002
+0000000000000000
+5b94000000000000
+0000000000000000
+0000000000000000
+00bf738600f90f92
+0003106f00447cfb
+0040044000c00b80
+00ed21300012df10
+00f8e541000b1b7e
+003830ac00cfefd4
+00b01ff3004ff0ce
+00fad33e00092c82
+002d819a00000100
+// wait 80
+0400000000000000
+0000000000000000
+0000000000000000
+0000000000000050
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+// desc 257 port 5 onu 102 high start 0x2d81a4 silent queued, port live
+010180000000ff00
+1b980000002d81a4
+0000c80001010002
+0000000000000000
+5b98000000000000
+0000000000000000
+0000000000000000
+00472f3900107b48
+00f7b57700b8d106
+0017b29400e44dac
+00cede45003911bb
+001b3d8e00e4e2f3
+00cb838b00387cf5
+00f6e030000d3fd1
+004be40000b82bff
+002d81a400000101
+// desc 258 port 5 onu 103 high start 0x2d81ae silent queued, port live
+010180000000ff00
+1b9c0000002d81ae
+0000c80001020002
+0000000000000000
+5b9c000000000000
+0000000000000000
+0000000000000000
+0008dbc500443070
+00b3d00e00f314b9
+000edc4000f92381
+0033d19200c83ead
+004fecc600ac237c
+00fad0cb000d3ef5
+00f4d01300074f6c
+00c7eb010030257f
+002d81ae00000102
+// desc 259 port 5 onu 104 high start 0x2d81b8 silent queued, port live
+010180000000ff00
+1ba00000002d81b8
+0000c80001030002
+0000000000000000
+5ba0000000000000
+0000000000000000
+0000000000000000
+000b010f00dcff11
+001f312d00f13ff1
+0034948600d37bbb
+00b7d43e00444c80
+00ec039400141ced
+00fc54f20003ab0d
+00ea813b00195f84
+005fb0c300ac6eff
+002d81b800000103
+// desc 260 port 5 onu 105 high start 0x2d81c2 silent queued, port live
+010180000000ff00
+1ba40000002d81c2
+0000c80001040002
+0000000000000000
+5ba4000000000000
+0000000000000000
+0000000000000000
+001b4f9300bf8d01
+004c737e00e8d06c
+00e9300e001afff4
+00d3e50000303b41
+00bfe11000402ef0
+00f9143c00030c46
+0027240200e0fbfe
+003c8f9200c390af
+002d81c200000104
+// wait 20
+0400000000000000
+0000000000000000
+0000000000000000
+0000000000000014
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+// desc 261 port 5 onu 106 high start 0x2d81cc silent queue full, port live
+010182000000ff00
+1ba80000002d81cc
+0000c80001050001
+0000000000000000
+4ba8000000000000
+0000000000000000
+0000000000000000
+00e8d43600d0dc03
+002f23fd00172c49
+0038c0ce00c73f31
+003c4d7200c7c30e
+00217f3e00e6a104
+005f9f8400ac817d
+000bd16900ec3ed7
+000c458400f3da7b
+002d81cc00000105
+// ports [5]: reset asserted at last beat + 1 cycles
+0a00000000000000
+0000000000000320
+0000000000000000
+0000000100000001
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+// desc 262 port 5 onu 107 high start 0x2d81d6 silent queue full, across the port reset
+010182000000ff00
+1bac0000002d81d6
+0000c80001060001
+0000000000000000
+4bac000000000000
+0000000000000000
+0000000000000000
+0028b43900bbb232
+004c5dcc00d75bc7
+00f11cf7001af308
+002f8eae00cc7151
+00f8816b000b8e57
+001c3afa00dfe585
+0063e20000a82e40
+00058fc800fe9077
+002d81d600000106
+// desc 263 port 5 onu 108 high start 0x2d81e0 silent queue full, across the port reset
+010182000000ff00
+1bb00000002d81e0
+0000c80001070001
+0000000000000000
+4bb0000000000000
+0000000000000000
+0000000000000000
+00181bd1005b913b
+00a85f0600ebf470
+00ea9ebc00156182
+0007a39100fc6c6e
+003aff4b00d100b4
+00c732840044dd7d
+00ecaf95001f502a
+00d3dabe002c4542
+002d81e000000107
+// desc 264 port 5 onu 109 high start 0x2d81ea silent queue full, across the port reset
+010182000000ff00
+1bb40000002d81ea
+0000c80001080001
+0000000000000000
+4bb4000000000000
+0000000000000000
+0000000000000000
+00a43f86000c6a88
+00fbb5b8005bd03a
+001bd25700e83e2b
+000d91bf00f68e80
+00e8df13001b216d
+0038644500c79bfa
+00c0b2b500476d4a
+00db330a00290db5
+002d81ea00000108
+// desc 265 port 5 onu 110 high start 0x2d81f4 silent queue full, across the port reset
+010182000000ff00
+1bb80000002d81f4
+0000c80001090001
+0000000000000000
+4bb8000000000000
+0000000000000000
+0000000000000000
+003932be001c7b0a
+00eb953500cb0d82
+001f729500e47dac
+004b4f7600b8d089
+00582fc800abe039
+0006a24200f56e3e
+0020322d00dffd94
+00f894ca000f8b38
+002d81f400000109
+// desc 266 port 5 onu 111 high start 0x2d81fe silent queue full, across the port reset
+010182000000ff00
+1bbc0000002d81fe
+0000c800010a0001
+0000000000000000
+4bbc000000000000
+0000000000000000
+0000000000000000
+00213e380028357d
+00dbca8400eac1ca
+0013502c00ecc055
+004fbe0600b05279
+0050613500b3af0c
+0026bd7d00e14305
+0010cb8700f7553b
+00d83f2e0033d195
+002d81fe0000010a
+// desc 267 port 5 onu 112 high start 0x2d8208 silent queued or queue full, across the port reset
+010182000000ff00
+1bc00000002d8208
+0000c800010b0001
+0000000000000000
+5bc0000000000000
+0000000000000000
+0000000000000000
+0043c1b1002cbbc1
+00d744bc00bc2e8f
+0033211000d0cf2f
+00f30c3d00150443
+004b5dbf00b8c37f
+00d7008c00311033
+00e36feb0020a055
+002f953e00d87ac1
+002d82080000010b
+// wait 100
+0400000000000000
+0000000000000000
+0000000000000000
+0000000000000064
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+// ports [0]: clocks stop at last beat + 0 cycles
+0a00000000000000
+0000000000000101
+0000000000000000
+0000000100000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+// wait 40
+0400000000000000
+0000000000000000
+0000000000000000
+0000000000000028
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+// SET_FILTER
+0200000000000202
+4000000000003000
+0000006018000018
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+// wait 43
+0400000000000000
+0000000000000000
+0000000000000000
+000000000000002b
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+// desc 268 port 0 onu 100 high start 0x2d8212 silent queued, CFG not taken
+010180000000ff00
+11900000002d8212
+0000c800010c0001
+0000000000000000
+5190000000000000
+0000000000000000
+0000000000000000
+00c93efd00100168
+00f00f58003ad102
+0007babd00004583
+0050df8400b340bd
+001cecb600e7230b
+0037accf00c47332
+0009118d00faedb2
+00c02d0a004bc378
+002d82120000010c
+// desc 269 port 0 onu 101 high start 0x2d821c silent queued, CFG not taken
+010180000000ff00
+11940000002d821c
+0000c800010d0001
+0000000000000000
+5194000000000000
+0000000000000000
+0000000000000000
+00cc3e2c00bc920b
+004f6e76002bd214
+002912f900defdc8
+0010dbc900ef6437
+00ed7f3c00169142
+00585f8500afa0fa
+00fbaa7d00087602
+0017f06900f02056
+002d821c0000010d
+// desc 270 port 0 onu 102 high start 0x2d8226 silent queued, CFG not taken
+010180000000ff00
+11980000002d8226
+0000c800010e0001
+0000000000000000
+5198000000000000
+0000000000000000
+0000000000000000
+00e084b700d6efb2
+003100cc00277b89
+00b4bd42004b62fe
+001c8e2c00e791d3
+00c8206f003bc013
+0008fbbf00fb1481
+003903b900d32c87
+00c4c18e00435ef3
+002d82260000010e
+// desc 271 port 0 onu 103 high start 0x2d8230 silent queued, CFG not taken
+010180000000ff00
+119c0000002d8230
+0000c800010f0001
+0000000000000000
+519c000000000000
+0000000000000000
+0000000000000000
+0007c0d900098042
+00027ffb00f42fe7
+0060107f009fffbf
+00f7f5fe00041981
+0028b38d00db4cf2
+003373b200d47c4e
+00d6f28c00290db4
+00476d0800b89337
+002d82300000010f
+// desc 272 port 0 onu 104 high start 0x2d823a silent queue full, across the stop
+010182000000ff00
+11a00000002d823a
+0000c80001100001
+0000000000000000
+41a0000000000000
+0000000000000000
+0000000000000000
+00b48cbf00ef1f53
+000ce12d00478340
+00cc35440033db7b
+001d100d00e6d0b3
+00cc9052003770ae
+0024e4ff00e33bc2
+000d1c7b00f6e3c5
+00b83171004bdece
+002d823a00000110
+// desc 273 port 0 onu 105 high start 0x2d8244 silent queue full, across the stop
+010182000000ff00
+11a40000002d8244
+0000c80001110001
+0000000000000000
+41a4000000000000
+0000000000000000
+0000000000000000
+00e83e6a00d14145
+0036cefa001be115
+0048f1bb00bb3e86
+000c7a8400f795fe
+00015e37000ab249
+00581dc700b3f278
+00ef3bf50010c40c
+0033d2ef00d42d11
+002d824400000111
+// desc 274 port 0 onu 106 high start 0x2d824e silent queue full, across the stop
+010182000000ff00
+11a80000002d824e
+0000c80001120001
+0000000000000000
+41a8000000000000
+0000000000000000
+0000000000000000
+00c04d7400eafd8d
+001912720043e2cd
+00c0630c004bbcf5
+00091ccb0002f375
+00b83d0b004be337
+0005324c00f6ce73
+00010d3100fb028d
+00c4137700380c4b
+002d824e00000112
+// desc 275 port 0 onu 107 high start 0x2d8258 silent queue full, across the stop
+010182000000ff00
+11ac0000002d8258
+0000c80001130001
+0000000000000000
+41ac000000000000
+0000000000000000
+0000000000000000
+0033630e00bbcf4f
+004450b100d09cf1
+00e924020016ec7c
+00db53b30024cc8c
+00dfa4ca00285b76
+00ecb2ad00135dd3
+0036e1f800d50e09
+0044e20700c72df9
+002d825800000113
+// desc 276 port 0 onu 108 high start 0x2d8262 silent queued or queue full, across the stop
+010182000000ff00
+11b00000002d8262
+0000c80001140001
+0000000000000000
+51b0000000000000
+0000000000000000
+0000000000000000
+000561b6000b5471
+00f8bbce00029ec8
+00dfec7000281391
+005bfe7a00a81205
+001c5f6900e3c116
+00179a8200e885be
+0040df8a00b72078
+00c50dc00036f280
+002d826200000114
+// desc 277 port 0 onu 109 high start 0x2d826c silent queued or queue full, across the stop
+010182000000ff00
+11b40000002d826c
+0000c80001150001
+0000000000000000
+51b4000000000000
+0000000000000000
+0000000000000000
+00ecf3f60002f233
+00012dcd001b3bc8
+00b41cf7004ff30a
+003c7e2f00cba211
+00ec00ea0017ff16
+00004abb00ffb606
+0029418000dabec1
+00a8b006005b6ffa
+002d826c00000115
+// desc 278 port 0 onu 110 high start 0x2d8276 silent queued or queue full, across the stop
+010182000000ff00
+11b80000002d8276
+0000c80001160001
+0000000000000000
+51b8000000000000
+0000000000000000
+0000000000000000
+001b64b6004c5e37
+00b7a20800e8ab49
+001ebdc800e95279
+00df8e6c002081d3
+0037103200c8e08f
+00cf1c800034f3fe
+00cfd3f8003c5c0b
+0017329100ecdd6f
+002d827600000116
+// wait 100
+0400000000000000
+0000000000000000
+0000000000000000
+0000000000000064
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+// desc 279 port 5 onu 120 high start 0x2d8280 silent queued, port in reset
+010180000000ff00
+1be00000002d8280
+0000c80001170001
+0000000000000000
+5be0000000000000
+0000000000000000
+0000000000000000
+00054cc6000ce436
+00fb4c0a00f6e37b
+003bedad00c43290
+004fe14d00b01ef3
+0049007c00bf1005
+003b0f3f00c52140
+00083d950003c2eb
+00f02af6000fe50a
+002d828000000117
+// desc 280 port 5 onu 121 high start 0x2d828a silent queued, port in reset
+010180000000ff00
+1be40000002d828a
+0000c80001180001
+0000000000000000
+5be4000000000000
+0000000000000000
+0000000000000000
+004cb28800e37351
+00209d6d00bf6db9
+00dc94b5002babcb
+0032e1f600d90e0a
+001bc60300e85aba
+00f3a12b00145f56
+005fff3c00a00186
+00fd817b0002aec5
+002d828a00000118
+// desc 281 port 5 onu 122 high start 0x2d8294 silent queued, port in reset
+010180000000ff00
+1be80000002d8294
+0000c80001190001
+0000000000000000
+5be8000000000000
+0000000000000000
+0000000000000000
+00cb81f10034c2b3
+00d35d4c0038ae4f
+00334cb400d0c38d
+00d8dcf7002f33c9
+00fc1fa80003f018
+000009c100fff63f
+009fe001005c2040
+000e703f00f17001
+002d829400000119
+// desc 282 port 5 onu 123 high start 0x2d829e silent queued, port in reset
+010180000000ff00
+1bec0000002d829e
+0000c800011a0001
+0000000000000000
+5bec000000000000
+0000000000000000
+0000000000000000
+005750c900f89548
+00078b3900b0bf77
+002422ac00dffe55
+00d2d23e00293e01
+0027553d00e4aac4
+00df9fad00288095
+0002bdc800014237
+0053fdf900aff24a
+002d829e0000011a
+// desc 283 port 5 onu 124 high start 0x2d82a8 silent queued or queue full, port in reset
+010182000000ff00
+1bf00000002d82a8
+0000c800011b0001
+0000000000000000
+5bf0000000000000
+0000000000000000
+0000000000000000
+00543ff6001c7d53
+00eb832d00afe04b
+002784cc00e85b34
+000a9dc000f16280
+00538f8d00ac90f5
+00dee30100213d3c
+001b7e6c00e8a1d2
+002c857b00db8b47
+002d82a80000011b
+// desc 284 port 5 onu 125 high start 0x2d82b2 silent queued or queue full, port in reset
+010182000000ff00
+1bf40000002d82b2
+0000c800011c0001
+0000000000000000
+5bf4000000000000
+0000000000000000
+0000000000000000
+0024bfac003323be
+00c4dc8200df6014
+00cb0ff10030f04d
+002f7bbf00d08502
+002b3fb000d4c053
+00d35b810034c47e
+0020fc3a00e70407
+00c461710047ae8f
+002d82b20000011c
+// wait 40
+0400000000000000
+0000000000000000
+0000000000000000
+0000000000000028
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+// desc 285 port 0 onu 120 high start 0x2d82bc silent queued, port stopped
+010180000000ff00
+11e00000002d82bc
+0000c800011d0001
+0000000000000000
+51e0000000000000
+0000000000000000
+0000000000000000
+00a42ffa0017edab
+00f03215005bd005
+00f3ca8a000c4576
+00118f0000f29180
+00d88b78002374c6
+00249e5300df826e
+00d52303002b1cfd
+00bf5f8d0044b0b4
+002d82bc0000011d
+// desc 286 port 0 onu 121 high start 0x2d82c6 silent queued, port stopped
+010180000000ff00
+11e40000002d82c6
+0000c800011e0001
+0000000000000000
+51e4000000000000
+0000000000000000
+0000000000000000
+0028319500b3804a
+00507f7500dbfe2b
+00dd52be0022bd81
+0007753800f4ab4b
+00e03508001bdaf9
+000c91eb00f78e55
+0047224100c0fdff
+0041200800c70ff7
+002d82c60000011e
+// desc 287 port 0 onu 122 high start 0x2d82d0 silent queued, port stopped
+010180000000ff00
+11e80000002d82d0
+0000c800011f0001
+0000000000000000
+51e8000000000000
+0000000000000000
+0000000000000000
+00b381c800f4cc0e
+000f33f1004c9e76
+0030239000dbdcb1
+00dd42fa002aed45
+00d8c151002f5eaf
+002cb4ba00db3b85
+00bfc2f300444d4c
+0016f2cb00f12cf6
+002d82d00000011f
+// desc 288 port 0 onu 123 high start 0x2d82da silent queued, port stopped
+010180000000ff00
+11ec0000002d82da
+0000c80001200001
+0000000000000000
+51ec000000000000
+0000000000000000
+0000000000000000
+00d0a07000e32bfe
+0024e44300475011
+00c88f50003780ee
+0024dc3e00db3401
+00ccab8000377440
+0024cfd200db30ae
+0028f06f00d71fd2
+00c09481003f7c3e
+002d82da00000120
+// desc 289 port 0 onu 124 high start 0x2d82e4 silent queued or queue full, port stopped
+010182000000ff00
+11f00000002d82e4
+0000c80001210001
+0000000000000000
+51f0000000000000
+0000000000000000
+0000000000000000
+00b39fc800188c90
+00eb83f000549077
+0027a39000e46c70
+00dd32c3002addfd
+00e460d7002bb02c
+0018857e00eb8ac1
+00ac21370053fe89
+00fea24400057dfb
+002d82e400000121
+// desc 290 port 0 onu 125 high start 0x2d82ee silent queued or queue full, port stopped
+010182000000ff00
+11f40000002d82ee
+0000c80001220001
+0000000000000000
+51f4000000000000
+0000000000000000
+0000000000000000
+003ca25000d8f438
+002f3c0800cb6e33
+0034ae6f00cf620f
+002723f800d4fc07
+003093f900d36c07
+002f5e3000d4d190
+0033415000d0bf30
+0030dc4500d333fc
+002d82ee00000122
+// sync
+0304000000000000
+0000000000002100
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+// ports [5]: reset released at last beat + 0 cycles
+0a00000000000000
+0000000000000420
+0000000000000000
+0000000100000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+// SET_TIME 0x2d8200
+0200000000000101
+20000000002d8200
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+// ports [0]: clocks return at time 0x2d8214 + 0 cycles
+0a00000000000000
+0000000000000201
+00000000002d8214
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+// ports [0]: reset asserted at time 0x2d8214 + 2 cycles
+0a00000000000000
+0000000000000301
+00000000002d8214
+0000000000000002
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+// ports [0]: reset released at time 0x2d8214 + 52 cycles
+0a00000000000000
+0000000000000401
+00000000002d8214
+0000000000000034
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+0000000000000000
+// desc 291 port 5 onu 10 high start 0x2d823c burst gap 7 after the port reset
+010000010001ff00
+1a280000002d823c
+0000000000000000
+0000000000000000
+1a28005800000001
+fe901ac0e0a63f20
+a6fe9fe6d0501709
+00d4c3f80030d20f
+00d33e7000335cc6
+003363fa00d0bc46
+0024de7200d73150
+0028d47900d34c46
+00375e3000cca18f
+00ccaeb0003b6150
+00df343b0028cbc4
+002d823c00000123
+// desc 292 port 0 onu 10 low start 0x2d823e burst gap 7 after the port reset
+010000010001ff00
+102a0000002d823e
+0000000000000000
+0000000000000000
+102800a400000001
+fb6de9caa0a73560
+a7fb6217c6dff348
+00c3c34b0038a191
+00cf7e3100442cf6
+0023043900dcec09
+00fd22720002ee0e
+0010463d00fbca41
+0013efa800ec2097
+00c11ffb00471087
+00bb017f0048fec1
+002d823e00000124
+// sync
+0300000000000000
+0000000000000000
 0000000000000000
 0000000000000000
 0000000000000000
