// ============================================================================
// scan_shift_tb.sv : shift patterns through every traced scan chain
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_chains_pkg::*;

  localparam int FLUSH = LONGEST + 16;
  localparam int WALK = LONGEST + 32 + 3 * CHAINS;
  localparam int CYCLES = FLUSH + WALK + 2 * LONGEST + 2 * LONGEST + 16;

  logic                scan_clk = 1'b0;
  logic                scan_en = 1'b1;
  logic                test_mode = 1'b1;
  logic [CHAINS - 1:0] chain_in = '0;
  logic [63:0]         noise = '0;
  wire  [CHAINS - 1:0] chain_out;

  logic                stream [CHAINS][CYCLES];
  logic                seen [CHAINS][CYCLES];

  scan_dut dut (
    .scan_clk  (scan_clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .noise     (noise),
    .chain_in  (chain_in),
    .chain_out (chain_out)
  );

  always #5 scan_clk = ~scan_clk;

  // functional inputs change at both edges and twice between them
  always #2.5 noise <= {$urandom, $urandom};

  // patterns: flush, walking one, alternating, pseudo-random
  function automatic logic pattern(int chain, int cycle);
    int pulse;
    int lfsr;
    pulse = FLUSH + 3 * chain;
    if (cycle < FLUSH + WALK)
      return logic'(cycle == pulse);
    cycle -= FLUSH + WALK;
    if (cycle < 2 * LONGEST)
      return logic'((cycle + chain) % 2);
    cycle -= 2 * LONGEST;
    lfsr = 32'h1d87_2b41 ^ (chain * 32'h9e37_79b9) ^ (cycle * 32'h85eb_ca6b);
    lfsr ^= lfsr >> 13;
    lfsr *= 32'hc2b2_ae35;
    lfsr ^= lfsr >> 16;
    return lfsr[0];
  endfunction

  // shift: sample each output, then drive the next input bit
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = chain_out[chain];
        stream[chain][cycle] = pattern(chain, cycle);
        chain_in[chain] = stream[chain][cycle];
      end
    end
    check();
    $finish;
  end

  // length and polarity from the walking one, then the whole stream
  task automatic check();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int pulse;
      int length;
      logic polarity;
      int unknown;
      int wrong;
      pulse = FLUSH + 3 * chain;
      length = -1;
      polarity = 1'bx;
      for (int cycle = pulse; cycle < FLUSH + WALK; cycle++) begin
        if (!$isunknown(seen[chain][cycle]) && !$isunknown(seen[chain][cycle - 1])
            && seen[chain][cycle] !== seen[chain][cycle - 1]) begin
          length = cycle - pulse;
          polarity = ~seen[chain][cycle];
          break;
        end
      end
      unknown = 0;
      wrong = 0;
      for (int cycle = LENGTH[chain]; cycle < CYCLES; cycle++) begin
        if ($isunknown(seen[chain][cycle]))
          unknown++;
        else if (seen[chain][cycle] !== (stream[chain][cycle - LENGTH[chain]] ^ INVERT[chain]))
          wrong++;
      end
      $display("SCAN chain %0d length %0d netlist %0d polarity %s netlist %s unknown %0d wrong %0d : %s",
               chain, length, LENGTH[chain],
               $isunknown(polarity) ? "none" : (polarity ? "inverted" : "true"),
               INVERT[chain] ? "inverted" : "true", unknown, wrong,
               (length == LENGTH[chain] && polarity === INVERT[chain] && unknown == 0 && wrong == 0) ? "PASS" : "FAIL");
      if (length != LENGTH[chain] || polarity !== INVERT[chain] || unknown != 0 || wrong != 0)
        failed++;
    end
    if (failed != 0)
      $error("%0d of %0d scan chains failed", failed, CHAINS);
  endtask

endmodule
