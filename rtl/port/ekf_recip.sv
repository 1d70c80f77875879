// ============================================================================
// ekf_recip.sv : pivot floor and table reciprocal
// ============================================================================

module ekf_recip
  import ekf_ucode_pkg::*;
#(
  parameter int DST_W = DST_BITS
) (
  input  logic                       clk,
  input  logic                       issue,
  input  logic signed [17:0]         pivot,
  input  logic [DST_W-1:0]           dst,
  output logic                       write,
  output logic [DST_W-1:0]           write_dst,
  output logic signed [17:0]         result
);

  localparam logic signed [17:0] PIVOT_FLOOR = 18'sd256;

  logic [16:0] floored;
  logic [3:0]  lead;
  logic [7:0]  index_q;
  logic [8:0]  down_q;
  logic [16:0] entry;
  logic [16:0] shifted;

  // floor and leading one (bit 8 to 16), ahead of the register
  always_comb begin
    floored = (pivot < PIVOT_FLOOR) ? 17'(PIVOT_FLOOR) : pivot[16:0];
    lead    = 4'd8;
    for (int bit_index = 9; bit_index <= 16; bit_index++) begin
      if (floored[bit_index]) begin
        lead = 4'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    write <= issue;
    if (issue) begin
      index_q   <= 8'(floored >> (lead - 4'd8));
      for (int k = 0; k < 9; k++) begin
        down_q[k] <= lead == 4'(8 + k);
      end
      write_dst <= dst;
    end
  end

  // The table entry is shifted down by the leading one and truncated, so that the result never
  // exceeds 2^25 / c.
  assign entry = RECIP_TABLE[index_q];

  always_comb begin
    shifted = '0;
    for (int k = 0; k < 9; k++) begin
      shifted = shifted | ({17{down_q[k]}} & (entry >> k));
    end
  end

  assign result = signed'(18'(shifted));

endmodule
