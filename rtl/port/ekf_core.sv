// ============================================================================
// ekf_core.sv : sequencer and datapath of the port filter
// ============================================================================

module ekf_core
  import ekf_ucode_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [127:0] prior_word,
  input  logic [49:0]  prior_inc,
  input  logic         rate_low,
  input  logic [17:0]  cfg_r,
  input  logic [15:0]  cfg_q_angle,
  input  logic [15:0]  cfg_q_phase,
  input  logic [15:0]  cfg_q_freq,
  input  logic [4:0]   sym_count,
  output logic [3:0]   sym_index,
  input  logic [23:0]  sym_data,
  input  logic         abort,
  output logic         busy,
  output logic         post_done,
  output logic [113:0] post_word,
  output logic [15:0]  quality,
  output logic         seed_load,
  output logic [127:0] seed_value
);

  localparam int N_MUL_PORT = 2 * N_MUL;
  localparam int N_ADD_PORT = 4 * N_ADD;
  localparam int LAST_CYCLE = TABLE_LEN - 1;
  localparam logic [17:0] RHAT_LIMIT   = 18'd32768;
  localparam logic [17:0] VMAX         = 18'd131071;
  localparam logic signed [22:0] STEP_LIMIT = 23'sd32768;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    WAIT,
    RUN,
    FINISH,
    DONE
  } phase_t;

  function automatic int sel_width(input int fanin);
    return (fanin > 1) ? $clog2(fanin) : 1;
  endfunction

  // ==========================================================================
  // sequencer
  // ==========================================================================

  phase_t      phase;
  logic [5:0]  cycle;
  logic [3:0]  update;
  logic [3:0]  sym_next;
  logic        sym_ready;
  logic        boundary;
  logic        begin_ready;
  logic        begin_update;
  logic        hold;
  logic        go;
  logic [5:0]  cycle_plus;
  logic [5:0]  cycle_next;
  logic        first_next;
  logic [3:0]  signs_next;
  logic [3:0]  signs_ahead;
  logic [3:0]  signs_now;
  logic        first;
  logic        rate_low_q;

  assign sym_index = sym_next;
  assign sym_ready = sym_count > {1'b0, sym_next};
  assign first     = update == 4'd0;

  // next cycle of the datapath
  always_comb begin
    boundary = 1'b0;
    go       = 1'b0;
    case (phase)
      LOAD: begin
        boundary = load_count == 3'd5;
      end
      WAIT: begin
        boundary = 1'b1;
      end
      RUN: begin
        if (cycle == 6'(SLOT - 1) && update != 4'd15) begin
          boundary = 1'b1;
        end else if (cycle != 6'(LAST_CYCLE)) begin
          go = 1'b1;
        end
      end
      default: begin
      end
    endcase
    begin_ready  = boundary && sym_ready;
    hold         = rst || abort || start;
    begin_update = begin_ready && !hold;
    go           = (go || begin_ready) && !hold;
    cycle_next   = begin_ready ? 6'd0 : cycle_plus;
    first_next   = begin_ready ? (sym_next == 4'd0) : first;
    signs_next   = begin_ready ? signs_ahead : signs_now;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= IDLE;
    end else if (abort) begin
      phase <= IDLE;
    end else if (start) begin
      phase <= LOAD;
    end else begin
      case (phase)
        LOAD: begin
          if (boundary) begin
            phase <= sym_ready ? RUN : WAIT;
          end
        end
        WAIT: begin
          phase <= sym_ready ? RUN : WAIT;
        end
        RUN: begin
          if (boundary) begin
            phase <= sym_ready ? RUN : WAIT;
          end else if (cycle == 6'(LAST_CYCLE)) begin
            phase <= FINISH;
          end
        end
        FINISH: begin
          phase <= DONE;
        end
        DONE: begin
          phase <= IDLE;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // The sign patterns of the symbol to come and of the current one are held in registers, so
  // that the control words of cycle 0 need no table lookup behind the symbol count.
  always_ff @(posedge clk) begin
    if (start) begin
      sym_next    <= '0;
      signs_ahead <= PATTERN[0];
    end else if (begin_update) begin
      sym_next    <= sym_next + 4'd1;
      signs_ahead <= PATTERN[sym_next + 4'd1];
    end
    if (begin_update) begin
      update    <= sym_next;
      signs_now <= signs_ahead;
    end
    if (go) begin
      cycle      <= cycle_next;
      cycle_plus <= cycle_next + 6'd1;
    end
  end

  assign busy      = phase != IDLE;
  assign post_done = phase == DONE;
  assign seed_load = phase == FINISH && !abort;

  // ==========================================================================
  // control words, looked up one cycle ahead
  // ==========================================================================

  // width of a unit's destination field: its bank, and for an adder also its state words
  function automatic int dst_width(input int kind, input int unit);
    int size;
    size = 1;
    for (int r = 0; r < N_REG; r++) begin
      if ((REG_CLASS[r] == kind || (kind == 3 && REG_CLASS[r] == 0)) && REG_UNIT[r] == unit
          && REG_LOCAL[r] + 1 > size) begin
        size = REG_LOCAL[r] + 1;
      end
    end
    return sel_width(size);
  endfunction

  localparam int BANK_MAX = 1 << DST_BITS;

  logic               rho;
  logic               mul_write  [N_MUL];
  logic               mul_en     [N_MUL][BANK_MAX];
  logic signed [17:0] mul_result [N_MUL];
  logic               add_en     [N_ADD][BANK_MAX];
  logic               state_en   [N_ADD][BANK_MAX];
  logic signed [17:0] add_result [N_ADD];
  logic               recip_en   [BANK_MAX];
  logic signed [17:0] recip_result;
  logic               cos_en     [BANK_MAX];
  logic               sin_en     [BANK_MAX];
  logic signed [17:0] sincos_cos;
  logic signed [17:0] sincos_sin;

  logic signed [17:0] regs [N_REG];

  // ==========================================================================
  // operand multiplexers: one a port, with a select register only as wide as the port's fan-in
  // ==========================================================================

  logic signed [17:0] mul_operand   [N_MUL_PORT];
  logic signed [17:0] add_operand   [N_ADD][4];
  logic signed [17:0] recip_operand;
  logic signed [17:0] sincos_operand;

  for (genvar p = 0; p < N_MUL_PORT; p++) begin : g_mul_port
    localparam int W = sel_width(MUL_FANIN[p]);
    logic [W-1:0] select;
    always_ff @(posedge clk) begin
      select <= W'((p % 2 == 0) ? MUL_CTL[cycle_next][p / 2].a : MUL_CTL[cycle_next][p / 2].b);
    end
    always_comb begin
      mul_operand[p] = '0;
      for (int i = 0; i < MUL_FANIN[p]; i++) begin
        mul_operand[p] = mul_operand[p] | (regs[MUL_SRC[p][i]] & {18{select == W'(i)}});
      end
    end
  end

  // An add reads its operands in the cycle of its sum, so its select is decoded one cycle ahead.
  for (genvar p = 0; p < N_ADD_PORT; p++) begin : g_add_port
    localparam int N = ADD_FANIN[p];
    logic [N-1:0] select;
    always_ff @(posedge clk) begin
      for (int i = 0; i < N; i++) begin
        select[i] <= ADD_CTL[cycle_next][p / 4].term[p % 4].sel == SEL_BITS'(i);
      end
    end
    always_comb begin
      add_operand[p / 4][p % 4] = '0;
      for (int i = 0; i < N; i++) begin
        add_operand[p / 4][p % 4] = add_operand[p / 4][p % 4] | (regs[ADD_SRC[p][i]] & {18{select[i]}});
      end
    end
  end

  localparam int RECIP_SW  = sel_width(RECIP_FANIN[0]);
  localparam int SINCOS_SW = sel_width(SINCOS_FANIN[0]);

  logic [RECIP_SW-1:0]  recip_select;
  logic [SINCOS_SW-1:0] sincos_select;

  always_ff @(posedge clk) begin
    recip_select  <= RECIP_SW'(MISC_CTL[cycle_next].recip.src);
    sincos_select <= SINCOS_SW'(MISC_CTL[cycle_next].sincos.src);
  end

  always_comb begin
    recip_operand = '0;
    for (int i = 0; i < RECIP_FANIN[0]; i++) begin
      recip_operand = recip_operand | (regs[RECIP_SRC[0][i]] & {18{recip_select == RECIP_SW'(i)}});
    end
    sincos_operand = '0;
    for (int i = 0; i < SINCOS_FANIN[0]; i++) begin
      sincos_operand = sincos_operand | (regs[SINCOS_SRC[0][i]] & {18{sincos_select == SINCOS_SW'(i)}});
    end
  end

  // ==========================================================================
  // arithmetic units and their control registers
  // ==========================================================================

  for (genvar u = 0; u < N_MUL; u++) begin : g_mul
    localparam int DW = dst_width(2, u);
    localparam int SW = sel_width(MUL_SHIFT_COUNT[u]);
    logic          valid;
    logic [SW-1:0] shift;
    logic [DW-1:0] dst;
    logic [DW-1:0] write_dst;

    always_ff @(posedge clk) begin
      valid <= go && MUL_CTL[cycle_next][u].valid;
      shift <= SW'(MUL_CTL[cycle_next][u].shift);
      dst   <= DW'(MUL_CTL[cycle_next][u].dst);
    end

    ekf_mul #(
      .UNIT  (u),
      .DST_W (DW)
    ) u_mul (
      .clk       (clk),
      .issue     (valid),
      .a         (mul_operand[2 * u]),
      .b         (mul_operand[2 * u + 1]),
      .shift     (SHIFT_BITS'(shift)),
      .dst       (dst),
      .write     (mul_write[u]),
      .write_dst (write_dst),
      .result    (mul_result[u])
    );

    always_comb begin
      for (int k = 0; k < BANK_MAX; k++) begin
        mul_en[u][k] = mul_write[u] && write_dst == DW'(k);
      end
    end
  end

  for (genvar u = 0; u < N_ADD; u++) begin : g_add
    localparam int DW = dst_width(3, u);
    logic                   valid;
    logic                   to_state;
    logic                   wrap;
    logic                   renorm;
    logic                   absval;
    logic                   floor_en;
    logic [3:0]             on;
    logic [3:0]             negate;
    logic [AMOUNT_BITS-1:0] amount [4];
    logic [DW-1:0]          dst;

    always_ff @(posedge clk) begin
      valid    <= go && ADD_CTL[cycle_next][u].valid;
      to_state <= ADD_CTL[cycle_next][u].to_state;
      wrap     <= ADD_CTL[cycle_next][u].wrap;
      renorm   <= ADD_CTL[cycle_next][u].renorm;
      dst      <= DW'(ADD_CTL[cycle_next][u].dst);
      for (int t = 0; t < 4; t++) begin
        on[t]     <= ADD_CTL[cycle_next][u].term[t].used
                  && !(ADD_CTL[cycle_next][u].term[t].tu && first_next);
        negate[t] <= ADD_CTL[cycle_next][u].term[t].neg
                  ^ (ADD_CTL[cycle_next][u].term[t].sym_en && signs_next[ADD_CTL[cycle_next][u].term[t].sym]);
      end
    end

    if (ADD_HAS_ABSVAL[u]) begin : g_absval
      always_ff @(posedge clk) begin
        absval <= ADD_CTL[cycle_next][u].absval;
      end
    end else begin : g_no_absval
      assign absval = 1'b0;
    end

    if (ADD_HAS_FLOOR[u]) begin : g_floor
      always_ff @(posedge clk) begin
        floor_en <= ADD_CTL[cycle_next][u].floor_en;
      end
    end else begin : g_no_floor
      assign floor_en = 1'b0;
    end

    // operand shifts: an index into the port's own list, chosen by the rate
    for (genvar t = 0; t < 4; t++) begin : g_amount
      localparam int COUNT = ADD_AMOUNT_COUNT[4 * u + t];
      if (COUNT > 1) begin : g_choice
        localparam int AW = sel_width(COUNT);
        logic [AW-1:0] index;
        always_ff @(posedge clk) begin
          index <= AW'(rate_low_q ? ADD_CTL[cycle_next][u].term[t].amount_low
                                  : ADD_CTL[cycle_next][u].term[t].amount);
        end
        assign amount[t] = AMOUNT_BITS'(index);
      end else begin : g_fixed
        assign amount[t] = '0;
      end
    end

    ekf_add #(
      .UNIT (u)
    ) u_add (
      .operand  (add_operand[u]),
      .on       (on),
      .negate   (negate),
      .amount   (amount),
      .absval   (absval),
      .quad     (renorm && rho),
      .wrap     (wrap),
      .floor_en (floor_en),
      .result   (add_result[u])
    );

    always_comb begin
      for (int k = 0; k < BANK_MAX; k++) begin
        add_en[u][k]   = valid && !to_state && dst == DW'(k);
        state_en[u][k] = valid && to_state && dst == DW'(k);
      end
    end
  end

  localparam int RECIP_DW  = dst_width(4, 0);
  localparam int SINCOS_DW = dst_width(5, 0);

  logic                 recip_valid;
  logic [RECIP_DW-1:0]  recip_dst;
  logic                 recip_write;
  logic [RECIP_DW-1:0]  recip_write_dst;
  logic                 sincos_valid;
  logic [SINCOS_DW-1:0] sincos_dst_cos;
  logic [SINCOS_DW-1:0] sincos_dst_sin;
  logic                 sincos_write;
  logic [SINCOS_DW-1:0] sincos_write_cos;
  logic [SINCOS_DW-1:0] sincos_write_sin;

  always_ff @(posedge clk) begin
    recip_valid    <= go && MISC_CTL[cycle_next].recip.valid;
    recip_dst      <= RECIP_DW'(MISC_CTL[cycle_next].recip.dst);
    sincos_valid   <= go && MISC_CTL[cycle_next].sincos.valid;
    sincos_dst_cos <= SINCOS_DW'(MISC_CTL[cycle_next].sincos.dst_cos);
    sincos_dst_sin <= SINCOS_DW'(MISC_CTL[cycle_next].sincos.dst_sin);
  end

  ekf_recip #(
    .DST_W (RECIP_DW)
  ) u_recip (
    .clk       (clk),
    .issue     (recip_valid),
    .pivot     (recip_operand),
    .dst       (recip_dst),
    .write     (recip_write),
    .write_dst (recip_write_dst),
    .result    (recip_result)
  );

  ekf_sincos #(
    .DST_W (SINCOS_DW)
  ) u_sincos (
    .clk       (clk),
    .issue     (sincos_valid),
    .index     (sincos_operand[17:8]),
    .dst_cos   (sincos_dst_cos),
    .dst_sin   (sincos_dst_sin),
    .write     (sincos_write),
    .write_cos (sincos_write_cos),
    .write_sin (sincos_write_sin),
    .cos_value (sincos_cos),
    .sin_value (sincos_sin)
  );

  always_comb begin
    for (int k = 0; k < BANK_MAX; k++) begin
      recip_en[k] = recip_write && recip_write_dst == RECIP_DW'(k);
      cos_en[k]   = sincos_write && sincos_write_cos == SINCOS_DW'(k);
      sin_en[k]   = sincos_write && sincos_write_sin == SINCOS_DW'(k);
    end
  end

  // ==========================================================================
  // prior load
  // ==========================================================================

  logic               prior_valid;
  logic [9:0]         saved_code [5];
  logic [9:0]         inc_code   [5];
  logic [2:0]         load_count;
  logic [2:0]         prior_scale;
  logic [2:0]         noise_scale;
  logic [18:0]        prior_part  [2];
  logic [18:0]        prior_parts [2];
  logic signed [17:0] prior_limited;
  logic signed [17:0] start_x    [5];

  // The variances load one a cycle in two steps, conversion then sum and limits, in load
  // cycles 0 to 5. The codes shift toward entry 0 as they are used.
  always_ff @(posedge clk) begin
    if (start) begin
      prior_valid <= prior_word[127];
      load_count  <= '0;
      for (int i = 0; i < 5; i++) begin
        saved_code[i] <= prior_word[40 - 10 * i +: 10];
        inc_code[i]   <= prior_inc[40 - 10 * i +: 10];
      end
    end else if (phase == LOAD) begin
      load_count   <= load_count + 3'd1;
      prior_parts  <= prior_part;
      for (int i = 0; i < 4; i++) begin
        saved_code[i] <= saved_code[i + 1];
        inc_code[i]   <= inc_code[i + 1];
      end
    end
  end

  // scale step of the prior: min(7, (29 - E) / 2) for the largest exponent E, 0 above 29
  always_comb begin
    prior_scale = 3'd7;
    for (int t = 16; t <= 28; t += 2) begin
      logic hit;
      hit = 1'b0;
      for (int i = 0; i < 5; i++) begin
        hit = hit || prior_word[45 - 10 * i +: 5] >= 5'(t) || prior_inc[45 - 10 * i +: 5] >= 5'(t);
      end
      if (hit) begin
        prior_scale = 3'((29 - t) / 2);
      end
    end
    if (!prior_word[127]) begin
      prior_scale = 3'd0;
    end else if (noise_scale < prior_scale) begin
      prior_scale = noise_scale;
    end
  end

  // Largest scale step at which every process-noise constant stays below 2^15. From step 4 on a
  // constant is cfg 2^(2h - 8), so the limit is a bit position of the configured values.
  always_comb begin
    noise_scale = 3'd7;
    for (int h = 7; h >= 4; h--) begin
      if (((cfg_q_angle | cfg_q_phase | cfg_q_freq) >> (23 - 2 * h)) != 16'd0) begin
        noise_scale = 3'(h - 1);
      end
    end
  end

  always_comb begin
    if (prior_word[127]) begin
      start_x[0] = signed'({prior_word[113:102], 6'd0});
      start_x[1] = signed'({prior_word[101:90], 6'd0});
      start_x[2] = signed'({prior_word[89:78], 6'd0});
      start_x[3] = signed'({prior_word[77:66], 6'd0});
      start_x[4] = signed'({prior_word[65:50], 2'd0});
    end else begin
      start_x[0] = 18'sd32768;
      start_x[1] = '0;
      start_x[2] = '0;
      start_x[3] = '0;
      start_x[4] = '0;
    end
  end

  ekf_prior u_prior (
    .valid     (prior_valid),
    .saved     (saved_code[0]),
    .increment (inc_code[0]),
    .frequency (load_count == 3'd5),
    .scale     (scale),
    .parts     (prior_parts),
    .part      (prior_part),
    .limited   (prior_limited)
  );

  // ==========================================================================
  // scale step and constants
  // ==========================================================================

  logic [2:0]         scale;
  logic [17:0]        cfg_r_q;
  logic [15:0]        cfg_q_q [3];
  logic [5:0]         y_q [4];
  logic signed [17:0] q_const [3];
  logic signed [17:0] q_now   [3];
  logic signed [17:0] r_const;
  logic signed [22:0] predicted [5];
  logic               rho_next;

  // sat(round(value 4^h / 2^8)), one branch a scale step
  function automatic logic signed [17:0] scaled(input logic [17:0] value, input logic [2:0] h);
    logic [31:0] wide;
    wide = '0;
    for (int k = 0; k < 8; k++) begin
      if (h == 3'(k)) begin
        if (2 * k < 8) begin
          wide = (32'(value) + (32'd1 << (7 - 2 * k))) >> (8 - 2 * k);
        end else begin
          wide = 32'(value) << (2 * k - 8);
        end
      end
    end
    return (wide > 32'(VMAX)) ? signed'(VMAX) : signed'(wide[17:0]);
  endfunction

  function automatic logic signed [22:0] widen(input logic signed [17:0] value);
    return {{5{value[17]}}, value};
  endfunction

  // process noise at the scale step that stands, for the decision of the next step
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      q_now[i] <= scaled(18'(cfg_q_q[i]), scale);
    end
  end

  // four times the diagonal that the time update would give without a step
  always_comb begin
    for (int i = 0; i < 3; i++) begin
      predicted[i] = (widen(regs[STATE_DIAG[i]]) + widen(q_now[0])) <<< 2;
    end
    predicted[3] = ((widen(regs[STATE_DIAG[3]]) + widen(q_now[1])) <<< 2)
                 + (widen(regs[STATE_P34]) <<< (rate_low_q ? 3 : 2))
                 + (widen(regs[STATE_DIAG[4]]) <<< (rate_low_q ? 2 : 0));
    predicted[4] = (widen(regs[STATE_DIAG[4]]) + widen(q_now[2])) <<< 2;
  end

  // scale step, decided in cycle 0 of every update but the first
  always_comb begin
    rho_next = !first && scale != 3'd7 && r_const < signed'(RHAT_LIMIT);
    for (int i = 0; i < 5; i++) begin
      if (predicted[i] >= STEP_LIMIT) begin
        rho_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      rate_low_q <= rate_low;
      cfg_r_q    <= cfg_r;
      cfg_q_q[0] <= cfg_q_angle;
      cfg_q_q[1] <= cfg_q_phase;
      cfg_q_q[2] <= cfg_q_freq;
      scale      <= prior_scale;
    end else if (phase == RUN && cycle == 6'd0) begin
      scale <= scale + 3'(rho_next);
      rho   <= rho_next;
      for (int i = 0; i < 3; i++) begin
        q_const[i] <= scaled(18'(cfg_q_q[i]), scale);
      end
      r_const <= rho_next ? scaled(cfg_r_q, scale + 3'd1) : scaled(cfg_r_q, scale);
    end
    if (begin_update) begin
      y_q[0] <= sym_data[23:18];
      y_q[1] <= sym_data[17:12];
      y_q[2] <= sym_data[11:6];
      y_q[3] <= sym_data[5:0];
    end
  end

  // ==========================================================================
  // register writes
  // ==========================================================================

  for (genvar r = 0; r < N_REG; r++) begin : g_reg
    localparam int CLASS = REG_CLASS[r];
    localparam int UNIT  = REG_UNIT[r];
    localparam int LOCAL = REG_LOCAL[r];

    if (CLASS == 0) begin : g_state
      logic signed [17:0] value;
      logic signed [17:0] initial_value;
      logic [2:0]         load_at;
      always_comb begin
        initial_value = '0;
        load_at       = '0;
        for (int i = 0; i < 5; i++) begin
          if (STATE_X[i] == r) begin
            initial_value = start_x[i];
          end
          if (STATE_DIAG[i] == r) begin
            load_at = 3'(i + 1);
          end
        end
      end
      always_ff @(posedge clk) begin
        if (start) begin
          value <= initial_value;
        end else if (phase == LOAD && load_at != 3'd0 && load_count == load_at) begin
          value <= prior_limited;
        end else if (state_en[UNIT][LOCAL]) begin
          value <= add_result[UNIT];
        end
      end
      assign regs[r] = value;
    end else if (CLASS == 1) begin : g_special
      if (r == REG_K_INV2PI) begin : g_constant
        assign regs[r] = 18'(K_INV2PI);
      end else if (r == REG_RH) begin : g_rh
        assign regs[r] = r_const;
      end else if (r == REG_QA) begin : g_qa
        assign regs[r] = q_const[0];
      end else if (r == REG_QP) begin : g_qp
        assign regs[r] = q_const[1];
      end else if (r == REG_QW) begin : g_qw
        assign regs[r] = q_const[2];
      end else begin : g_y
        assign regs[r] = signed'({y_q[r - REG_Y[0]][5], y_q[r - REG_Y[0]], 11'd0});
      end
    end else begin : g_bank
      logic signed [17:0] value;
      always_ff @(posedge clk) begin
        if (CLASS == 2) begin
          if (mul_en[UNIT][LOCAL]) begin
            value <= mul_result[UNIT];
          end
        end else if (CLASS == 3) begin
          if (add_en[UNIT][LOCAL]) begin
            value <= add_result[UNIT];
          end
        end else if (CLASS == 4) begin
          if (recip_en[LOCAL]) begin
            value <= recip_result;
          end
        end else begin
          if (cos_en[LOCAL]) begin
            value <= sincos_cos;
          end else if (sin_en[LOCAL]) begin
            value <= sincos_sin;
          end
        end
      end
      assign regs[r] = value;
    end
  end

  // ==========================================================================
  // posterior, quality and seed
  // ==========================================================================

  logic signed [17:0] post_x     [5];
  logic signed [17:0] post_diag;
  logic signed [17:0] post_diag_q;
  logic signed [17:0] post_jones [4];
  logic [63:0]        post_state;
  logic [9:0]         post_variance;
  logic [15:0]        quality_value;
  logic               post_load;
  logic               post_shift;

  // The variances are taken one a cycle in seed cycles 0 to 4, while the covariance stands, and
  // encoded in the cycle after, so that they shift into the low end of post_word in their field
  // order by seed cycle 5.
  assign post_load = phase == RUN && update == 4'd15 && cycle >= 6'(SLOT) && cycle < 6'(SLOT + 5);

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      post_x[i] = regs[STATE_X[i]];
    end
    post_diag = regs[STATE_DIAG[0]];
    for (int i = 1; i < 5; i++) begin
      if (cycle == 6'(SLOT + i)) begin
        post_diag = regs[STATE_DIAG[i]];
      end
    end
    for (int i = 0; i < 4; i++) begin
      post_jones[i] = regs[SEED_REG[i]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      post_shift <= 1'b0;
    end else begin
      post_shift <= post_load;
    end
    if (post_load) begin
      post_diag_q <= post_diag;
    end
  end

  ekf_post u_post (
    .x          (post_x),
    .diag       (post_diag_q),
    .scale      (scale),
    .qacc       (regs[STATE_QACC]),
    .jones      (post_jones),
    .rate_low   (rate_low_q),
    .post_state (post_state),
    .variance   (post_variance),
    .quality    (quality_value),
    .seed_value (seed_value)
  );

  always_ff @(posedge clk) begin
    if (post_shift) begin
      post_word[49:0] <= {post_word[39:0], post_variance};
    end
    if (seed_load) begin
      post_word[113:50] <= post_state;
      quality           <= quality_value;
    end
  end

endmodule
