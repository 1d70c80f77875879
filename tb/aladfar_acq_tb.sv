// ============================================================================
// aladfar_acq_tb.sv : self-checking top-level testbench of aladfar_acq
// ============================================================================

`timescale 1ns / 1ps

module aladfar_acq_tb;

  // --------------------------------------------------------------------------
  // record layout of tests/cases/*.hex
  // --------------------------------------------------------------------------
  localparam int WORDS         = 16;
  localparam int MAX_RECORDS   = 1024;
  localparam int MAX_ENTRIES   = 768;

  localparam int K_DESC        = 1;
  localparam int K_PKT         = 2;
  localparam int K_SYNC        = 3;
  localparam int K_WAIT        = 4;
  localparam int K_RST_ASSERT  = 5;
  localparam int K_RST_RELEASE = 6;
  localparam int K_TREADY      = 7;
  localparam int K_MISC        = 8;
  localparam int K_SCAN        = 9;
  localparam int K_END         = 15;

  localparam int F_REL           = 1 << 0;
  localparam int F_MAY_DROP_FULL = 1 << 1;
  localparam int F_GROUP_FULL    = 1 << 2;
  localparam int F_LOST          = 1 << 3;
  localparam int F_EXPECT_MISC   = 1 << 4;
  localparam int F_MAY_DROP_RST  = 1 << 5;
  localparam int F_DURING_RESET  = 1 << 6;
  localparam int F_EARLIEST      = 1 << 7;
  localparam int F_NOWAIT        = 1 << 8;
  localparam int F_STRAY_MARKER  = 1 << 9;
  localparam int F_QUERY         = 1 << 10;
  localparam int F_FIRST_READY   = 1 << 11;

  localparam int A_NONE  = 0;
  localparam int A_BURST = 1;
  localparam int A_GAP   = 2;

  localparam int P_AFTER_DESC = 1;
  localparam int P_AFTER_SEED = 2;
  localparam int P_IN_REPORT  = 3;
  localparam int P_IN_FILTER  = 4;

  localparam int C_DONE        = 1;
  localparam int C_ABORT       = 2;
  localparam int C_NO_BURST    = 3;
  localparam int C_DROP_FULL   = 4;
  localparam int C_DROP_RESET  = 5;
  localparam int C_PORT_STATUS = 7;

  localparam int MIN_LEAD      = 256;
  localparam int SEED_LIMIT    = 800;
  localparam int RESET_CYCLES  = 32;

  // --------------------------------------------------------------------------
  // pins
  // --------------------------------------------------------------------------
  logic         clk_core;
  logic         scan_clk;
  logic         rst_core_n;
  logic [7:0]   port_rst_n;
  logic [63:0]  s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  wire          s_axis_tready;
  wire  [31:0]  m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready;
  logic         scan_en;
  logic         test_mode;
  logic [3:0]   scan_in;
  wire  [3:0]   scan_out;

  // --------------------------------------------------------------------------
  // run settings
  // --------------------------------------------------------------------------
  string        test_name;
  int unsigned  run_seed;
  real          period_ns;
  int           half_ps;
  real          half_ns;
  bit           clocks_ready = 1'b0;
  bit           core_stopped = 1'b0;
  bit           verbose = 1'b0;
  bit           fill_captured = 1'b0;
  int unsigned  rng_state;

  initial begin
    test_name = "workload";
    run_seed = 1;
    period_ns = 0.9412;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", run_seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    fill_captured = $test$plusargs("fill_captured");
    half_ps = int'(period_ns * 500.0);
    half_ns = half_ps / 1000.0;
    rng_state = 32'h9E37_79B9 ^ (run_seed * 32'h85EB_CA6B);
    if (rng_state == 0)
      rng_state = 1;
    clocks_ready = 1;
  end

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int unsigned rnd_below(int unsigned limit);
    return (limit == 0) ? 0 : rnd() % limit;
  endfunction

  // --------------------------------------------------------------------------
  // core and scan clocks
  // --------------------------------------------------------------------------
  longint core_cycle;

  initial begin
    clk_core = 1'b0;
    wait (clocks_ready);
    #((rnd_below(2 * half_ps)) / 1000.0);
    forever #(half_ns) clk_core = core_stopped ? 1'b0 : ~clk_core;
  end

  initial begin
    scan_clk = 1'b0;
    wait (clocks_ready);
    #((rnd_below(10000)) / 1000.0);
    forever #5.0 scan_clk = ~scan_clk;
  end

  initial core_cycle = 0;
  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // --------------------------------------------------------------------------
  // descriptor entries
  // --------------------------------------------------------------------------
  typedef struct {
    int          port;
    int          onu;
    bit          rate_low;
    int          start;
    int          flags;
    int          action;
    int          lane;
    int          gap_cycle;
    int          marker;
    bit [31:0]   exp_report;
    bit          exp_has_seed;
    bit [127:0]  exp_seed;
    bit [383:0]  symbols;
    longint      grant_cycle;
    bit          sent;
    bit          reported;
    bit          removed;
    bit          lost;
    bit          dropped;
    bit          seed_seen;
    bit          seed_optional;
    bit          allow_none;
    bit          allow_drop_reset;
    bit          burst_started;
    bit          canceled;
    realtime     sob_edge;
    realtime     burst_period;
  } entry_t;

  entry_t       ents [MAX_ENTRIES];
  int           n_ents;
  int           settled_below = 0;
  int           burst_queue [8][$];
  bit [31:0]    misc_words [$];
  bit [31:0]    misc_masks [$];

  logic [63:0]  prog [WORDS * MAX_RECORDS];
  int           errors;
  int           max_latency;
  int           seeds_matched;
  int           reports_seen;
  int           drop_full_seen;
  int           group_full_entries;
  int           lost_skipped;
  int           known_rate [8];
  bit           stray_request [8];
  bit           scan_request [8];
  bit           scan_seed_seen [8];
  logic [127:0] scan_seed [8];
  bit [383:0]   scan_symbols [8];
  realtime      scan_sob_edge [8];
  bit           stray_rate [8];
  int           driver_busy [8];
  int           seed_events [8];
  realtime      last_sob [8];
  bit           last_sob_rate [8];
  int           max_spacing;
  int           spacing_pairs;

  // --------------------------------------------------------------------------
  // checking helpers
  // --------------------------------------------------------------------------
  bit           finished = 1'b0;
  bit           too_many_errors = 1'b0;

  // A plain function, so that it can be called from every process. The run
  // is ended by the watcher below, not from here.
  function automatic void fail(input string message);
    if (finished)
      return;
    errors++;
    if (errors <= 20)
      $display("BENCH FAIL %0.3f ns %s: %s", $realtime, test_name, message);
    if (errors == 20) begin
      $display("BENCH FAIL too many errors");
      too_many_errors = 1'b1;
    end
  endfunction

  initial begin
    wait (too_many_errors);
    finish_run();
  end

  function automatic string report_text(input bit [31:0] word);
    return $sformatf("code %0d port %0d onu %0d info 0x%04x (0x%08x)", word[31:28], word[27:25], word[24:18],
                     word[15:0], word);
  endfunction

  // --------------------------------------------------------------------------
  // time count copy
  // --------------------------------------------------------------------------
  longint       base_cycle;
  int           base_time;
  bit           base_pending = 1'b0;
  longint       filter_accept_cycle;
  longint       core_release_cycle;
  bit           core_in_reset = 1'b1;
  realtime      core_assert_time;
  realtime      port_assert_time [8];
  bit           port_in_reset [8];
  realtime      port_release_time [8];

  function automatic int time_now();
    return (base_time + int'((core_cycle - base_cycle) / 16)) & 24'hFF_FFFF;
  endfunction

  function automatic longint grant_cycle_of(input int start);
    int delta;
    delta = (start - base_time) & 24'hFF_FFFF;
    if (delta >= (1 << 23))
      delta -= (1 << 24);
    return base_cycle + 16 * longint'(delta);
  endfunction

  // --------------------------------------------------------------------------
  // s_axis driver
  // --------------------------------------------------------------------------
  longint       last_accept_cycle;

  task automatic axis_beat(input logic [63:0] data, input bit last);
    // A beat is driven from a falling edge, so that a rising edge samples it
    // even when the caller comes from a reset release at an odd moment.
    if (clk_core !== 1'b0)
      @(negedge clk_core);
    s_axis_tdata = data;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    forever begin
      #0.001;
      if (s_axis_tready === 1'b1)
        break;
      @(negedge clk_core);
    end
    last_accept_cycle = core_cycle + 1;
    if (verbose)
      $display("%0.3f ns: s_axis beat %016x last %0d, cycle %0d, time 0x%06x", $realtime, data, last,
               last_accept_cycle, time_now());
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  function automatic int outstanding(input int port);
    int count;
    count = 0;
    for (int i = settled_below; i < n_ents; i++)
      if (ents[i].port == port && ents[i].sent && !ents[i].reported && !ents[i].removed && !ents[i].lost)
        count++;
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // m_axis monitor
  // --------------------------------------------------------------------------
  int           tready_mode;
  bit           monitors_on = 1'b0;
  int           tready_low_run;

  function automatic bit report_matches(input int i, input bit [31:0] word);
    bit [31:0] base;
    base = {4'd0, ents[i].exp_report[27:18], 18'd0};
    if (word == ents[i].exp_report)
      return 1;
    if (word[31:28] == C_DROP_FULL && (ents[i].flags & F_MAY_DROP_FULL) && word[27:0] == base[27:0])
      return 1;
    if (word[31:28] == C_DROP_RESET && ents[i].allow_drop_reset && word[27:0] == base[27:0])
      return 1;
    return 0;
  endfunction

  function automatic bit report_skippable(input int i);
    return ents[i].allow_none;
  endfunction

  task automatic take_port_report(input bit [31:0] word);
    int port;
    bit found;
    port = word[27:25];
    found = 0;

    // a DROP_FULL is reported at once, ahead of the reports of earlier descriptors
    if (word[31:28] == C_DROP_FULL)
      for (int i = 0; i < n_ents && !found; i++)
        if (ents[i].port == port && ents[i].sent && !ents[i].reported && !ents[i].removed
            && (ents[i].flags & F_MAY_DROP_FULL) && report_matches(i, word)) begin
          found = 1;
          ents[i].reported = 1;
          ents[i].dropped = 1;
          drop_full_seen++;
          if (ents[i].seed_seen)
            fail($sformatf("desc %0d port %0d: seed was seen but the report is DROP_FULL", i, port));
        end

    for (int i = 0; i < n_ents && !found; i++) begin
      if (ents[i].port != port || !ents[i].sent || ents[i].reported || ents[i].removed || ents[i].lost)
        continue;
      if (report_matches(i, word)) begin
        found = 1;
        ents[i].reported = 1;
        if (word[31:28] == C_DROP_FULL) begin
          ents[i].dropped = 1;
          drop_full_seen++;
        end
        if (word[31:28] == C_DROP_RESET)
          ents[i].dropped = 1;
        if (word[31:28] == C_DONE && !ents[i].seed_seen)
          fail($sformatf("desc %0d port %0d onu %0d: DONE reported but no seed was seen", i, port, ents[i].onu));
        if (word[31:28] != C_DONE && word[31:28] != C_DROP_RESET && ents[i].seed_seen)
          fail($sformatf("desc %0d port %0d: seed was seen but the report is %s", i, port, report_text(word)));
        if (word[31:28] == C_DONE || word[31:28] == C_ABORT || word[31:28] == C_NO_BURST)
          known_rate[port] = ents[i].rate_low;
      end else if (report_skippable(i)) begin
        ents[i].removed = 1;
      end else begin
        found = 1;
        ents[i].reported = 1;
        fail($sformatf("desc %0d port %0d: expected report %s, seen %s", i, port, report_text(ents[i].exp_report),
                       report_text(word)));
      end
    end
    if (!found)
      fail($sformatf("unexpected report %s", report_text(word)));
  endtask

  task automatic take_misc_report(input bit [31:0] word);
    if (misc_words.size() == 0) begin
      fail($sformatf("unexpected report %s", report_text(word)));
      return;
    end
    if ((word & misc_masks[0]) != (misc_words[0] & misc_masks[0]))
      fail($sformatf("expected report %s (mask 0x%08x), seen %s", report_text(misc_words[0]), misc_masks[0],
                     report_text(word)));
    void'(misc_words.pop_front());
    void'(misc_masks.pop_front());
  endtask

  always @(negedge clk_core) begin
    if (core_in_reset || tready_mode == 1)
      m_axis_tready = 1'b0;
    else if (tready_mode == 2)
      m_axis_tready = 1'b1;
    else
      m_axis_tready = (rnd_below(100) >= 30);
    #0.001;
    if (monitors_on && !core_in_reset && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      reports_seen++;
      if (verbose)
        $display("%0.3f ns: report %s", $realtime, report_text(m_axis_tdata));
      if (m_axis_tdata[17:16] != 2'b00)
        fail($sformatf("report with bits [17:16] set: %s", report_text(m_axis_tdata)));
      if (m_axis_tdata[31:28] >= C_DONE && m_axis_tdata[31:28] <= C_DROP_RESET)
        take_port_report(m_axis_tdata);
      else
        take_misc_report(m_axis_tdata);
    end
    if (monitors_on && core_in_reset && $realtime - core_assert_time > 3 * period_ns && m_axis_tvalid !== 1'b0)
      fail("m_axis_tvalid is not low in core reset");
  end

  // --------------------------------------------------------------------------
  // s_axis_tready monitor
  // --------------------------------------------------------------------------
  always @(negedge clk_core) begin
    #0.001;
    if (monitors_on) begin
      if (core_in_reset) begin
        if ($realtime - core_assert_time > 3 * period_ns && s_axis_tready !== 1'b0)
          fail("s_axis_tready is not low in core reset");
        tready_low_run = 0;
      end else if (s_axis_tready !== 1'b1) begin
        tready_low_run++;
        if (base_pending) begin
          if (core_cycle - core_release_cycle > 64)
            fail("s_axis_tready still low 64 cycles after the core reset");
        end else if (core_cycle - filter_accept_cycle > 70 || tready_low_run > 64) begin
          fail($sformatf("s_axis_tready low outside reset and SET_FILTER (%0d cycles)", tready_low_run));
        end
      end else begin
        tready_low_run = 0;
        if (base_pending) begin
          base_pending = 0;
          base_cycle = core_cycle - 4;
          base_time = 0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // seed matching
  // --------------------------------------------------------------------------
  task automatic take_seed(input int port, input logic [127:0] seed, input realtime rise);
    int match;
    int latency;
    match = -1;
    for (int i = 0; i < n_ents; i++) begin
      if (ents[i].port != port || !ents[i].burst_started || ents[i].seed_seen || ents[i].dropped)
        continue;
      if (!ents[i].exp_has_seed)
        continue;
      if (ents[i].exp_seed === seed) begin
        match = i;
        break;
      end
      if (!ents[i].seed_optional && !(ents[i].flags & F_MAY_DROP_FULL) && !ents[i].reported) begin
        fail($sformatf("desc %0d port %0d onu %0d: expected seed %032x, seen %032x", i, port, ents[i].onu,
                       ents[i].exp_seed, seed));
        ents[i].seed_seen = 1;
        return;
      end
    end
    if (match < 0) begin
      fail($sformatf("port %0d: unexpected seed %032x", port, seed));
      return;
    end
    ents[match].seed_seen = 1;
    seeds_matched++;
    if (verbose)
      $display("%0.3f ns: port %0d seed of desc %0d", $realtime, port, match);
    latency = int'((rise - ents[match].sob_edge) / ents[match].burst_period) + 1;
    if (latency > max_latency)
      max_latency = latency;
    if (latency > SEED_LIMIT)
      fail($sformatf("desc %0d port %0d: seed latency %0d port cycles", match, port, latency));
  endtask

  // --------------------------------------------------------------------------
  // port clocks, drivers and seed monitors
  // --------------------------------------------------------------------------
  for (genvar p = 0; p < 8; p++) begin : g_port
    logic          clk_rx_h;
    logic          clk_rx_l;
    logic [575:0]  rx_sym;
    logic          rx_valid;
    logic          rx_sob;
    logic [4:0]    rx_sob_lane;
    wire  [127:0]  seed;
    wire           seed_valid;
    wire  [3:0]    port_scan_out;
    logic [127:0]  held_seed;

    initial begin
      clk_rx_h = 1'b0;
      wait (clocks_ready);
      #((rnd_below(2 * half_ps)) / 1000.0);
      forever #(half_ns) clk_rx_h = ~clk_rx_h;
    end

    initial begin
      clk_rx_l = 1'b0;
      wait (clocks_ready);
      #((rnd_below(4 * half_ps)) / 1000.0);
      forever #(2.0 * half_ns) clk_rx_l = ~clk_rx_l;
    end

    function automatic logic [575:0] idle_symbols();
      logic [575:0] bus;
      int unsigned bits;
      for (int lane = 0; lane < 24; lane++) begin
        if (lane % 8 == 0)
          bits = rnd();
        bus[24 * lane +: 24] = {bits[0] ? 6'h34 : 6'h0C, bits[1] ? 6'h34 : 6'h0C,
                                bits[2] ? 6'h34 : 6'h0C, bits[3] ? 6'h34 : 6'h0C};
        bits = bits >> 4;
      end
      return bus;
    endfunction

    task automatic step_clock(input bit rate_low);
      if (test_mode === 1'b1)
        @(negedge scan_clk);
      else if (rate_low)
        @(negedge clk_rx_l);
      else
        @(negedge clk_rx_h);
    endtask

    task automatic drive_burst(input int id, input bit rate_low, input int lane, input int action, input int gap_cycle,
                               input bit [383:0] symbols);
      int cycles;
      int k;
      logic [575:0] bus;
      cycles = (lane + 1023) / 24 + 1;
      for (int c = 0; c < cycles; c++) begin
        bus = idle_symbols();
        for (int l = 0; l < 24; l++) begin
          k = 24 * c + l - lane;
          if (k >= 0 && k < 1024 && (k % 64 == 0 || fill_captured))
            bus[24 * l +: 24] = symbols[24 * (15 - k / 64) +: 24];
        end
        rx_sym = bus;
        rx_sob = (c == 0);
        rx_sob_lane = (c == 0) ? lane[4:0] : 5'(rnd_below(32));
        rx_valid = !(action == A_GAP && c == gap_cycle);
        if (c == 0 && id >= 0) begin
          ents[id].burst_started = 1;
          ents[id].burst_period = rate_low ? 4.0 * half_ns : 2.0 * half_ns;
          ents[id].sob_edge = $realtime + ents[id].burst_period / 2.0;
          if (last_sob[p] > 0 && last_sob_rate[p] == rate_low && monitors_on) begin
            int spacing;
            spacing = int'((ents[id].sob_edge - last_sob[p]) / ents[id].burst_period);
            if (spacing > max_spacing)
              max_spacing = spacing;
            spacing_pairs++;
          end
          last_sob[p] = ents[id].sob_edge;
          last_sob_rate[p] = rate_low;
        end
        step_clock(rate_low);
      end
      rx_sob = 1'b0;
      rx_valid = rnd_below(2) == 1;
      rx_sym = idle_symbols();
    endtask

    initial begin
      int id;
      longint target;
      rx_sym = '0;
      rx_valid = 1'b0;
      rx_sob = 1'b0;
      rx_sob_lane = 5'd0;
      driver_busy[p] = 0;
      wait (clocks_ready);
      forever begin
        @(negedge clk_rx_h);
        if (stray_request[p]) begin
          stray_request[p] = 0;
          driver_busy[p] = 1;
          drive_burst(-1, stray_rate[p], rnd_below(24), A_BURST, 0, {12{rnd()}});
          driver_busy[p] = 0;
        end
        if (scan_request[p]) begin
          scan_request[p] = 0;
          driver_busy[p] = 1;
          step_clock(1'b0);
          scan_sob_edge[p] = $realtime + 5.0;
          drive_burst(-1, 1'b0, int'(rnd_below(24)), A_BURST, 0, scan_symbols[p]);
          driver_busy[p] = 0;
        end
        if (burst_queue[p].size() == 0)
          continue;
        id = burst_queue[p][0];
        if (ents[id].canceled) begin
          void'(burst_queue[p].pop_front());
          continue;
        end
        target = ents[id].grant_cycle + ents[id].marker * (ents[id].rate_low ? 2 : 1);
        if (core_cycle < target)
          continue;
        void'(burst_queue[p].pop_front());
        driver_busy[p] = 1;
        step_clock(ents[id].rate_low);
        if (!ents[id].canceled)
          drive_burst(id, ents[id].rate_low, ents[id].lane, ents[id].action, ents[id].gap_cycle, ents[id].symbols);
        driver_busy[p] = 0;
      end
    end

    // seeds at the pins
    always @(posedge seed_valid) begin
      if (test_mode === 1'b1) begin
        realtime rise;
        realtime width;
        int latency;
        rise = $realtime;
        #0.001;
        if (scan_seed_seen[p])
          fail($sformatf("test mode: port %0d gave a second seed", p));
        scan_seed[p] = seed;
        scan_seed_seen[p] = 1;
        latency = int'((rise - scan_sob_edge[p]) / 10.0) + 1;
        if (latency > SEED_LIMIT)
          fail($sformatf("test mode: port %0d seed latency %0d scan_clk cycles", p, latency));
        @(negedge seed_valid);
        width = $realtime - rise;
        if (width < 6.0 || width > 14.0)
          fail($sformatf("test mode: port %0d seed_valid pulse of %0.3f ns", p, width));
      end else if (monitors_on) begin
        realtime rise;
        realtime width;
        logic [127:0] value;
        rise = $realtime;
        #0.001;
        value = seed;
        seed_events[p]++;
        if (port_in_reset[p] && $realtime - port_assert_time[p] > 6 * half_ns * 2)
          fail($sformatf("port %0d: seed_valid while the port is in reset", p));
        else
          take_seed(p, value, rise);
        held_seed = value;
        @(negedge seed_valid);
        width = $realtime - rise;
        if (width < 0.6 * 2.0 * half_ns || width > 1.4 * 4.0 * half_ns)
          fail($sformatf("port %0d: seed_valid pulse of %0.3f ns", p, width));
      end
    end

    // seed holds between pulses
    always @(negedge clk_core) begin
      if (port_in_reset[p] || $realtime - port_release_time[p] < 20.0)
        held_seed = seed;
      else if (monitors_on && seed_valid === 1'b0 && seed_events[p] > 0 && seed !== held_seed)
        fail($sformatf("port %0d: seed changed without seed_valid", p));
    end
  end

  // --------------------------------------------------------------------------
  // design under test
  // --------------------------------------------------------------------------
`define TB_PORT_PINS(N) \
    .p``N``_rx_sym        (g_port[N].rx_sym), \
    .p``N``_rx_valid      (g_port[N].rx_valid), \
    .p``N``_rx_sob        (g_port[N].rx_sob), \
    .p``N``_rx_sob_lane   (g_port[N].rx_sob_lane), \
    .p``N``_clk_rx_h      (g_port[N].clk_rx_h), \
    .p``N``_clk_rx_l      (g_port[N].clk_rx_l), \
    .p``N``_seed          (g_port[N].seed), \
    .p``N``_seed_valid    (g_port[N].seed_valid), \
    .p``N``_rst_n         (port_rst_n[N]), \
    .p``N``_scan_in       (4'b0000), \
    .p``N``_scan_out      (g_port[N].port_scan_out),

  aladfar_acq dut (
    `TB_PORT_PINS(0)
    `TB_PORT_PINS(1)
    `TB_PORT_PINS(2)
    `TB_PORT_PINS(3)
    `TB_PORT_PINS(4)
    `TB_PORT_PINS(5)
    `TB_PORT_PINS(6)
    `TB_PORT_PINS(7)
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

`undef TB_PORT_PINS

  // --------------------------------------------------------------------------
  // resets
  // --------------------------------------------------------------------------
  task automatic sub_cycle_delay();
    #((rnd_below(2 * half_ps)) / 1000.0);
  endtask

  task automatic assert_effects(input bit core, input bit [7:0] ports);
    for (int i = 0; i < n_ents; i++) begin
      if (!ents[i].sent || ents[i].reported || ents[i].removed || ents[i].lost)
        continue;
      if (core) begin
        ents[i].allow_none = 1;
        ents[i].seed_optional = 1;
      end
      if (ports[ents[i].port]) begin
        ents[i].allow_drop_reset = 1;
        ents[i].seed_optional = 1;
      end
    end
    for (int i = 0; i < n_ents; i++)
      if ((core || ports[ents[i].port]) && !ents[i].burst_started)
        ents[i].canceled = 1;
    for (int p = 0; p < 8; p++)
      if (core || ports[p])
        known_rate[p] = -1;
    if (core) begin
      misc_words.delete();
      misc_masks.delete();
    end
  endtask

  task automatic assert_resets(input bit core, input bit [7:0] ports, input int stagger);
    sub_cycle_delay();
    if (ports != 0) begin
      assert_effects(0, ports);
      for (int p = 0; p < 8; p++)
        if (ports[p]) begin
          port_rst_n[p] = 1'b0;
          port_in_reset[p] = 1;
          port_assert_time[p] = $realtime;
        end
      if (core && stagger > 0) begin
        wait_cycles(stagger);
        sub_cycle_delay();
      end
    end
    if (core) begin
      assert_effects(1, 8'h00);
      rst_core_n = 1'b0;
      core_in_reset = 1;
      core_assert_time = $realtime;
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
    end
    $display("%0.3f ns: reset asserted, core %0d, ports 0x%02x", $realtime, core, ports);
  endtask

  task automatic release_core();
    realtime min_end;
    min_end = core_assert_time + RESET_CYCLES * 2.0 * half_ns + 0.01;
    while ($realtime < min_end)
      @(negedge clk_core);
    sub_cycle_delay();
    rst_core_n = 1'b1;
    core_in_reset = 0;
    core_release_cycle = core_cycle;
    base_pending = 1;
    base_cycle = core_cycle + 3;
    base_time = 0;
    for (int i = 0; i < n_ents; i++)
      if (ents[i].allow_none && !ents[i].reported)
        ents[i].removed = 1;
    $display("%0.3f ns: core reset released", $realtime);
  endtask

  task automatic release_port(input int p, input bit stray, input bit rate_low);
    realtime min_end;
    min_end = port_assert_time[p] + RESET_CYCLES * 2.0 * half_ns + 0.01;
    while ($realtime < min_end)
      @(negedge clk_core);
    sub_cycle_delay();
    port_rst_n[p] = 1'b1;
    port_in_reset[p] = 0;
    port_release_time[p] = $realtime;
    if (stray) begin
      stray_rate[p] = rate_low;
      stray_request[p] = 1;
    end
    $display("%0.3f ns: port %0d reset released", $realtime, p);
  endtask

  // --------------------------------------------------------------------------
  // sequencer
  // --------------------------------------------------------------------------
  function automatic logic [63:0] word_of(input int record, input int index);
    return prog[WORDS * record + index];
  endfunction

  function automatic bit seed_required(input int i);
    return ents[i].exp_has_seed && !ents[i].seed_optional && !ents[i].dropped && !ents[i].removed
           && !ents[i].canceled;
  endfunction

  function automatic bit entry_settled(input int i);
    if (!ents[i].sent)
      return 1;
    if (seed_required(i) && !ents[i].seed_seen)
      return 0;
    return ents[i].reported || ents[i].removed || ents[i].lost;
  endfunction

  task automatic check_seed_deadlines();
    for (int i = settled_below; i < n_ents; i++)
      if (seed_required(i) && ents[i].burst_started && !ents[i].seed_seen
          && $realtime > ents[i].sob_edge + (SEED_LIMIT + 2) * ents[i].burst_period) begin
        fail($sformatf("desc %0d port %0d onu %0d: no seed within %0d port cycles of the marker, expected %032x", i,
                       ents[i].port, ents[i].onu, SEED_LIMIT, ents[i].exp_seed));
        ents[i].seed_seen = 1;
      end
  endtask

  task automatic sync_quiet();
    longint start;
    bit quiet;
    start = core_cycle;
    forever begin
      @(negedge clk_core);
      check_seed_deadlines();
      while (settled_below < n_ents && ents[settled_below].sent && entry_settled(settled_below))
        settled_below++;
      quiet = 1;
      for (int i = settled_below; i < n_ents && quiet; i++)
        if (!entry_settled(i))
          quiet = 0;
      for (int p = 0; p < 8; p++)
        if (burst_queue[p].size() != 0 || driver_busy[p] != 0 || stray_request[p])
          quiet = 0;
      if (quiet)
        break;
      if (core_cycle - start > 20000) begin
        for (int i = 0; i < n_ents; i++)
          if (!entry_settled(i))
            fail($sformatf("desc %0d port %0d onu %0d still open: expected %s, seed seen %0d", i, ents[i].port,
                           ents[i].onu, report_text(ents[i].exp_report), ents[i].seed_seen));
        fail("no quiet point within 20000 cycles");
        finish_run();
      end
    end
    wait_cycles(64);
  endtask

  task automatic send_query();
    bit [31:0] expected;
    bit [31:0] mask;
    expected = {4'(C_PORT_STATUS), 28'd0};
    mask = 32'hFFFF_FFFF;
    for (int p = 0; p < 8; p++) begin
      if (known_rate[p] < 0)
        mask[2 * p] = 1'b0;
      else
        expected[2 * p] = known_rate[p][0];
    end
    misc_words.push_back(expected);
    misc_masks.push_back(mask);
    axis_beat({4'd5, 60'd0}, 1'b1);
  endtask

  task automatic load_entry(input int record);
    logic [63:0] header;
    int i;
    i = n_ents;
    header = word_of(record, 0);
    ents[i] = '{default: 0};
    ents[i].flags = int'(header[55:40]);
    ents[i].action = int'(header[23:16]);
    ents[i].lane = (header[15:8] == 8'hFF) ? int'(rnd_below(24)) : int'(header[15:8]);
    ents[i].gap_cycle = int'(header[7:0]);
    ents[i].port = int'(word_of(record, 1)[59:57]);
    ents[i].onu = int'(word_of(record, 1)[56:50]);
    ents[i].rate_low = word_of(record, 1)[49];
    ents[i].start = int'(word_of(record, 1)[23:0]);
    ents[i].marker = int'($signed(word_of(record, 3)[63:32]));
    ents[i].exp_report = word_of(record, 4)[63:32];
    ents[i].exp_has_seed = word_of(record, 4)[0];
    ents[i].exp_seed = {word_of(record, 5), word_of(record, 6)};
    for (int pair = 0; pair < 8; pair++) begin
      ents[i].symbols[384 - 48 * pair - 24 +: 24] = word_of(record, 7 + pair)[55:32];
      ents[i].symbols[384 - 48 * pair - 48 +: 24] = word_of(record, 7 + pair)[23:0];
    end
    if (ents[i].flags & (F_MAY_DROP_FULL | F_MAY_DROP_RST))
      ents[i].seed_optional = 1;
    if (ents[i].flags & F_MAY_DROP_RST)
      ents[i].allow_drop_reset = 1;
    if (ents[i].flags & F_GROUP_FULL)
      group_full_entries++;
    if (ents[i].flags & F_LOST) begin
      ents[i].lost = 1;
      lost_skipped++;
    end
    n_ents++;
  endtask

  task automatic run_descriptor(input int record);
    logic [63:0] header;
    logic [63:0] beat;
    int i;
    int lead;
    int rel;
    longint send_at;
    header = word_of(record, 0);
    beat = word_of(record, 1);
    lead = int'($signed(header[39:24]));
    rel = int'($signed(word_of(record, 3)[31:0]));
    load_entry(record);
    i = n_ents - 1;
    if (ents[i].flags & F_REL) begin
      ents[i].start = (time_now() + rel) & 24'hFF_FFFF;
      if (ents[i].start[23:11] != word_of(record, 15)[55:43])
        fail($sformatf("desc %0d: relative start 0x%06x leaves the planned block 0x%04x", i, ents[i].start,
                       word_of(record, 15)[55:43]));
      beat[23:0] = ents[i].start[23:0];
    end
    ents[i].grant_cycle = grant_cycle_of(ents[i].start);
    if (ents[i].action != A_NONE)
      burst_queue[ents[i].port].push_back(i);
    if (!(ents[i].flags & (F_REL | F_EARLIEST))) begin
      send_at = ents[i].grant_cycle - lead - int'(rnd_below(lead > MIN_LEAD ? 4 : 1));
      while (core_cycle + 1 < send_at)
        @(negedge clk_core);
    end
    if ((ents[i].flags & F_EARLIEST) && !(ents[i].flags & F_NOWAIT))
      while (outstanding(ents[i].port) >= 4)
        @(negedge clk_core);
    axis_beat(beat, 1'b1);
    ents[i].sent = 1;
    if (ents[i].flags & F_FIRST_READY)
      ents[i].grant_cycle = grant_cycle_of(ents[i].start);
    if (lead >= 0 && !(ents[i].flags & F_DURING_RESET) && ents[i].grant_cycle - last_accept_cycle < MIN_LEAD)
      fail($sformatf("desc %0d: plan gives a lead of %0d cycles", i, ents[i].grant_cycle - last_accept_cycle));
    if (ents[i].flags & F_FIRST_READY) begin
      if (last_accept_cycle - core_release_cycle > 40)
        fail($sformatf("desc %0d: first ready cycle came %0d cycles after the core reset", i,
                       last_accept_cycle - core_release_cycle));
    end
  endtask

  task automatic run_packet(input int record);
    logic [63:0] header;
    int beats;
    header = word_of(record, 0);
    beats = int'(header[15:8]);
    if (header[55:40] & F_EXPECT_MISC) begin
      misc_words.push_back(word_of(record, 4)[63:32]);
      misc_masks.push_back(word_of(record, 4)[31:0]);
    end
    axis_beat(word_of(record, 1), header[0]);
    if (word_of(record, 1)[63:60] == 4'd4)
      filter_accept_cycle = last_accept_cycle;
    if (word_of(record, 1)[63:60] == 4'd2 && header[0]) begin
      base_cycle = last_accept_cycle;
      base_time = int'(word_of(record, 1)[23:0]);
    end
    if (beats > 1)
      axis_beat(word_of(record, 2), header[1]);
    if (word_of(record, 1)[63:60] == 4'd4)
      filter_accept_cycle = last_accept_cycle;

    // a whole SET_FILTER goes to the ports from the cycle after its last beat
    if (word_of(record, 1)[63:60] == 4'd4 && beats > 1 && !header[0] && header[1]) begin
      #0.001;
      if (!core_in_reset && s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready high in the cycle after the last beat of a SET_FILTER (cycle %0d)",
                       last_accept_cycle));
    end
  endtask

  task automatic run_reset_assert(input int record);
    bit core;
    bit [7:0] ports;
    int point;
    int window;
    int watch;
    int stagger;
    int events;
    longint start;
    core = word_of(record, 1)[8];
    ports = word_of(record, 1)[7:0];
    stagger = int'(word_of(record, 2)[15:0]);
    point = int'(word_of(record, 3)[7:0]);
    watch = int'(word_of(record, 3)[15:8]);
    window = int'(word_of(record, 3)[31:16]);
    case (point)
      P_AFTER_DESC: wait_cycles(rnd_below(16));
      P_AFTER_SEED: begin
        events = seed_events[watch];
        start = core_cycle;
        while (seed_events[watch] == events && core_cycle - start < 4000)
          @(negedge clk_core);
        wait_cycles(rnd_below(16));
      end
      P_IN_REPORT: begin
        start = core_cycle;
        while (!(m_axis_tvalid === 1'b1) && core_cycle - start < 4000)
          @(negedge clk_core);
      end
      P_IN_FILTER: begin
        axis_beat({4'd4, 60'd77}, 1'b0);
        filter_accept_cycle = last_accept_cycle;
        wait_cycles(rnd_below(3));
      end
      default: wait_cycles(rnd_below(window));
    endcase
    assert_resets(core, ports, stagger);
  endtask

  task automatic run_reset_release(input int record);
    bit core;
    bit [7:0] ports;
    bit stray;
    core = word_of(record, 1)[8];
    ports = word_of(record, 1)[7:0];
    stray = (word_of(record, 0)[55:40] & F_STRAY_MARKER) != 0;
    if (core) begin
      release_core();
      if (stray && ports == 0) begin
        stray_rate[word_of(record, 3)[2:0]] = word_of(record, 3)[4];
        stray_request[word_of(record, 3)[2:0]] = 1;
      end
    end
    for (int p = 0; p < 8; p++)
      if (ports[p]) begin
        if (core)
          sub_cycle_delay();
        release_port(p, stray && word_of(record, 3)[3:0] == p, word_of(record, 3)[4]);
      end
  endtask

  // --------------------------------------------------------------------------
  // test mode: every register on scan_clk
  // --------------------------------------------------------------------------
  task automatic scan_cycles(input int cycles);
    repeat (cycles) @(negedge scan_clk);
  endtask

  // Every reset is asserted, test_mode rises and clk_core stops, while the
  // port clocks keep running, because the rate multiplexer still switches
  // on them. Each burst then has to pass the top and its port on scan_clk.
  task automatic run_scan(input int first, input int count);
    logic [63:0] beat [8];
    bit [31:0]   expected_report [8];
    bit [127:0]  expected_seed [8];
    int          port [8];
    int          marker_cycle [8];
    bit          requested [8];
    bit          reported [8];
    int          ready_cycle;
    int          cycle;
    int          last_marker;
    int          done;
    int          seen_port;

    for (int k = 0; k < count; k++) begin
      beat[k] = word_of(first + k, 1);
      port[k] = int'(beat[k][59:57]);
      expected_report[k] = word_of(first + k, 4)[63:32];
      expected_seed[k] = {word_of(first + k, 5), word_of(first + k, 6)};
      for (int pair = 0; pair < 8; pair++) begin
        scan_symbols[port[k]][384 - 48 * pair - 24 +: 24] = word_of(first + k, 7 + pair)[55:32];
        scan_symbols[port[k]][384 - 48 * pair - 48 +: 24] = word_of(first + k, 7 + pair)[23:0];
      end
      requested[k] = 0;
      reported[k] = 0;
    end

    // resets, then test mode
    monitors_on = 0;
    @(negedge clk_core);
    rst_core_n = 1'b0;
    port_rst_n = 8'h00;
    core_in_reset = 1;
    for (int p = 0; p < 8; p++)
      port_in_reset[p] = 1;
    s_axis_tvalid = 1'b0;
    m_axis_tready = 1'b0;
    wait_cycles(4);
    test_mode = 1'b1;
    core_stopped = 1;
    scan_cycles(40);
    port_rst_n = 8'hFF;
    rst_core_n = 1'b1;
    $display("%0.3f ns: test mode, resets released on scan_clk", $realtime);

    // the time count starts 4 cycles before the first ready cycle
    cycle = 0;
    while (s_axis_tready !== 1'b1) begin
      scan_cycles(1);
      cycle++;
      if (cycle > 200) begin
        fail("test mode: s_axis_tready never rose on scan_clk");
        return;
      end
    end
    ready_cycle = cycle;

    // descriptors, one a cycle
    for (int k = 0; k < count; k++) begin
      while (s_axis_tready !== 1'b1) begin
        scan_cycles(1);
        cycle++;
        if (cycle - ready_cycle > 200) begin
          fail("test mode: s_axis_tready low for 200 scan_clk cycles");
          return;
        end
      end
      s_axis_tdata = beat[k];
      s_axis_tlast = 1'b1;
      s_axis_tvalid = 1'b1;
      scan_cycles(1);
      cycle++;
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
    end

    // markers at the grant starts, then seeds and DONEs, counted in scan_clk cycles
    last_marker = 0;
    for (int k = 0; k < count; k++) begin
      marker_cycle[k] = ready_cycle - 4 + 16 * int'(beat[k][23:0]) - 1;
      if (marker_cycle[k] > last_marker)
        last_marker = marker_cycle[k];
    end
    done = 0;
    m_axis_tready = 1'b1;
    while (done < 2 * count && cycle < last_marker + 1000) begin
      for (int k = 0; k < count; k++)
        if (!requested[k] && cycle >= marker_cycle[k]) begin
          requested[k] = 1;
          scan_seed_seen[port[k]] = 0;
          scan_request[port[k]] = 1;
        end
      scan_cycles(1);
      cycle++;
      #0.001;
      if (m_axis_tvalid === 1'b1) begin
        seen_port = -1;
        for (int k = 0; k < count; k++)
          if (!reported[k] && port[k] == int'(m_axis_tdata[27:25]))
            seen_port = k;
        if (seen_port < 0) begin
          fail($sformatf("test mode: unexpected report %s", report_text(m_axis_tdata)));
        end else begin
          if (m_axis_tdata !== expected_report[seen_port])
            fail($sformatf("test mode: expected report %s, seen %s", report_text(expected_report[seen_port]),
                           report_text(m_axis_tdata)));
          if (!scan_seed_seen[port[seen_port]])
            fail($sformatf("test mode: port %0d reported before its seed", port[seen_port]));
          reported[seen_port] = 1;
        end
      end
      done = 0;
      for (int k = 0; k < count; k++)
        done += int'(reported[k]) + int'(requested[k] && scan_seed_seen[port[k]]);
    end

    for (int k = 0; k < count; k++) begin
      if (!scan_seed_seen[port[k]])
        fail($sformatf("test mode: no seed on port %0d within 1000 scan_clk cycles", port[k]));
      else if (scan_seed[port[k]] !== expected_seed[k])
        fail($sformatf("test mode: port %0d expected seed %032x, seen %032x", port[k], expected_seed[k],
                       scan_seed[port[k]]));
      else
        seeds_matched++;
      if (!reported[k])
        fail($sformatf("test mode: no report, expected %s", report_text(expected_report[k])));
    end
    $display("%0.3f ns: test mode bursts done on %0d ports", $realtime, count);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    for (int i = 0; i < n_ents; i++) begin
      if (seed_required(i) && !ents[i].seed_seen)
        fail($sformatf("desc %0d port %0d onu %0d: seed %032x never seen", i, ents[i].port, ents[i].onu,
                       ents[i].exp_seed));
      if (ents[i].sent && !ents[i].reported && !ents[i].removed && !ents[i].lost)
        fail($sformatf("desc %0d port %0d onu %0d: no report", i, ents[i].port, ents[i].onu));
    end
    if (misc_words.size() != 0)
      fail($sformatf("%0d expected reports never seen, first %s", misc_words.size(), report_text(misc_words[0])));
    if (group_full_entries > 0 && drop_full_seen == 0)
      fail("no DROP_FULL report for a port given eight descriptors");
    $display("seeds matched %0d, reports %0d, DROP_FULL %0d, lost %0d, descriptors %0d", seeds_matched,
             reports_seen, drop_full_seen, lost_skipped, n_ents);
    if (test_name == "workload" && errors == 0) begin
      if (spacing_pairs == 0)
        fail("no grant spacing measured");
      else
        $display("FIGURE acq_period %0d", max_spacing);
    end
    if (errors == 0)
      $display("FIGURE seed_latency %0d", max_latency);
    finished = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
      return;
    end
    $display("BENCH FAIL %0d errors", errors);
    $fatal(1, "%0d checks failed", errors);
  endtask

  initial begin
    string path;
    int record;
    int kind;
    rst_core_n = 1'b0;
    port_rst_n = 8'h00;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 4'b0000;
    n_ents = 0;
    errors = 0;
    max_latency = 0;
    monitors_on = 0;
    tready_mode = 0;
    core_in_reset = 1;
    base_pending = 0;
    base_cycle = 0;
    base_time = 0;
    filter_accept_cycle = -1000;
    core_release_cycle = 0;
    max_spacing = 0;
    spacing_pairs = 0;
    for (int p = 0; p < 8; p++) begin
      known_rate[p] = -1;
      port_in_reset[p] = 1;
      port_release_time[p] = 0;
      port_assert_time[p] = 0;
      stray_request[p] = 0;
      scan_request[p] = 0;
      seed_events[p] = 0;
      last_sob[p] = 0;
    end
    for (int w = 0; w < WORDS * MAX_RECORDS; w++)
      prog[w] = {8'(K_END), 56'd0};
    wait (clocks_ready);
    path = {"tests/cases/", test_name, ".hex"};
    $readmemh(path, prog);
    if (prog[0][63:56] == 8'(K_END)) begin
      $display("BENCH FAIL no records in %s", path);
      $finish;
    end

    // power-on reset
    core_assert_time = 0;
    wait_cycles(40);
    for (int p = 0; p < 8; p++) begin
      sub_cycle_delay();
      port_rst_n[p] = 1'b1;
      port_in_reset[p] = 0;
      port_release_time[p] = $realtime;
    end
    sub_cycle_delay();
    rst_core_n = 1'b1;
    core_in_reset = 0;
    core_release_cycle = core_cycle;
    base_pending = 1;
    wait_cycles(2);
    monitors_on = 1;
    while (base_pending)
      @(negedge clk_core);

    for (record = 0; record < MAX_RECORDS && !finished; record++) begin
      kind = int'(prog[WORDS * record][63:56]);
      case (kind)
        K_DESC:        run_descriptor(record);
        K_PKT:         run_packet(record);
        K_SYNC: begin
          sync_quiet();
          wait_cycles(int'(word_of(record, 3)[31:0]));
          if (word_of(record, 0)[55:40] & F_QUERY) begin
            send_query();
            sync_quiet();
          end
        end
        K_WAIT:        wait_cycles(int'(word_of(record, 3)[31:0]));
        K_RST_ASSERT:  run_reset_assert(record);
        K_RST_RELEASE: run_reset_release(record);
        K_TREADY:      tready_mode = int'(word_of(record, 1)[1:0]);
        K_MISC: begin
          misc_words.push_back(word_of(record, 4)[63:32]);
          misc_masks.push_back(word_of(record, 4)[31:0]);
        end
        K_SCAN: begin
          int count;
          count = 1;
          while (count < 8 && int'(prog[WORDS * (record + count)][63:56]) == K_SCAN)
            count++;
          run_scan(record, count);
          finish_run();
        end
        K_END: begin
          sync_quiet();
          finish_run();
        end
        default: begin
          fail($sformatf("record %0d has unknown kind %0d", record, kind));
          finish_run();
        end
      endcase
    end
    finish_run();
  end

  // --------------------------------------------------------------------------
  // watchdog
  // --------------------------------------------------------------------------
  initial begin
    real limit_us;
    limit_us = 120.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog at %0.1f us", limit_us));
    finish_run();
  end

endmodule
