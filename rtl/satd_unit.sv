// SATD of one refined 16x16 candidate against its original block.
// Residuals get the horizontal 4-point Hadamard as each part arrives, one
// butterfly a stage, and the results of three rows wait in delay lines of one
// row slot each. On the fourth row of a subblock row the vertical transform
// runs, and the absolute values are added into the candidate's total in
// carry-save form. The total is resolved in two halves and leaves as a pulse.
module satd_unit
  import bdof_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    stage_en,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic [3:0]              in_row,
  input  logic [1:0]              in_part,
  input  logic [TAG_W-1:0]        in_tag,
  input  logic [LANES*ORIG_W-1:0] refined,
  input  logic [LANES*ORIG_W-1:0] orig,
  output logic                    cost_valid,
  output logic [SATD_W-1:0]       cost_satd,
  output logic [TAG_W-1:0]        cost_tag
);

  localparam int PARTS = BLOCK / LANES;
  localparam int GROUPS = LANES / 4;
  localparam int DELAY = 3 * PARTS;
  localparam int RES_W = ORIG_W + 1;
  localparam int HOR_W = RES_W + 2;
  localparam int PAIR_W = RES_W + 1;
  localparam int HALF_W = HOR_W + 1;
  localparam int COEF_W = HOR_W + 2;
  localparam int MAG_W = COEF_W - 1;
  localparam int PAIRS = 2 * LANES;
  localparam int LEVELS = $clog2(PAIRS);
  localparam int EARLY_LEVELS = 2;
  localparam int MID_PAIRS = PAIRS >> EARLY_LEVELS;
  localparam int TREE_W = MAG_W + LEVELS + 1;
  localparam int GROUP_COUNT_W = 5;
  localparam int NEGATIVE_W = LEVELS + 2;
  localparam int TOTAL_W = MAG_W + 8;
  localparam int LOW_W = 11;

  function automatic logic [MAG_W-1:0] magnitude(input logic signed [COEF_W-1:0] value);
    magnitude = MAG_W'(value ^ {COEF_W{value[COEF_W-1]}});
  endfunction

  function automatic logic [2*TOTAL_W-1:0] compress3(input logic [TOTAL_W-1:0] a, input logic [TOTAL_W-1:0] b,
                                                      input logic [TOTAL_W-1:0] c);
    compress3 = {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  function automatic logic [2*TOTAL_W-1:0] compress4(input logic [TOTAL_W-1:0] a, input logic [TOTAL_W-1:0] b,
                                                      input logic [TOTAL_W-1:0] c, input logic [TOTAL_W-1:0] d);
    logic [TOTAL_W-1:0] first_sum;
    logic [TOTAL_W-1:0] first_carry;
    {first_sum, first_carry} = compress3(a, b, c);
    compress4 = compress3(first_sum, first_carry, d);
  endfunction

  // Inside the tree both halves stay below the sum of the magnitudes, so
  // they are kept at TREE_W bits.
  function automatic logic [2*TREE_W-1:0] tree_compress(input logic [TREE_W-1:0] a, input logic [TREE_W-1:0] b,
                                                         input logic [TREE_W-1:0] c, input logic [TREE_W-1:0] d);
    logic [TREE_W-1:0] first_sum;
    logic [TREE_W-1:0] first_carry;
    first_sum = a ^ b ^ c;
    first_carry = ((a & b) | (a & c) | (b & c)) << 1;
    tree_compress = {first_sum ^ first_carry ^ d, ((first_sum & first_carry) | (first_sum & d) | (first_carry & d)) << 1};
  endfunction

  logic gclk;

  clock_gate u_cg (
    .clk    (clk),
    .enable (stage_en | rst),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // Control runs on the ungated clock. A coefficient flag marks the fourth row
  // of a subblock row, where the vertical transform has all four rows.
  logic [6:1] coef;
  logic [6:1] first;
  logic [8:1] last;

  always_ff @(posedge clk) begin
    if (rst) begin
      coef <= '0;
      first <= '0;
      last <= '0;
      cost_valid <= 1'b0;
    end else begin
      coef <= {coef[5:1], in_valid && (in_row[1:0] == 2'd3)};
      first <= {first[5:1], in_valid && (in_row == 4'd3) && (in_part == 2'd0)};
      last <= {last[7:1], in_valid && (in_row == 4'd15) && (in_part == 2'(PARTS - 1))};
      cost_valid <= last[8];
    end
  end

  // candidate tag
  logic [TAG_W-1:0] tag;

  always_ff @(posedge gclk) begin
    if (in_valid && in_row == 4'd15 && in_part == 2'(PARTS - 1)) begin
      tag <= in_tag;
    end
  end

  // residuals
  logic signed [RES_W-1:0] residual [LANES];

  always_ff @(posedge gclk) begin
    for (int i = 0; i < LANES; i++) begin
      residual[i] <= signed'({1'b0, refined[i*ORIG_W +: ORIG_W]}) - signed'({1'b0, orig[i*ORIG_W +: ORIG_W]});
    end
  end

  // horizontal transform, first butterfly
  logic signed [PAIR_W-1:0] pair [LANES];

  always_ff @(posedge gclk) begin
    for (int g = 0; g < GROUPS; g++) begin
      pair[4*g]   <= PAIR_W'(residual[4*g]) + PAIR_W'(residual[4*g+2]);
      pair[4*g+1] <= PAIR_W'(residual[4*g+1]) + PAIR_W'(residual[4*g+3]);
      pair[4*g+2] <= PAIR_W'(residual[4*g]) - PAIR_W'(residual[4*g+2]);
      pair[4*g+3] <= PAIR_W'(residual[4*g+1]) - PAIR_W'(residual[4*g+3]);
    end
  end

  // horizontal transform, second butterfly
  logic signed [HOR_W-1:0] horizontal [LANES];

  always_ff @(posedge gclk) begin
    for (int g = 0; g < GROUPS; g++) begin
      horizontal[4*g]   <= HOR_W'(pair[4*g]) + HOR_W'(pair[4*g+1]);
      horizontal[4*g+1] <= HOR_W'(pair[4*g]) - HOR_W'(pair[4*g+1]);
      horizontal[4*g+2] <= HOR_W'(pair[4*g+2]) + HOR_W'(pair[4*g+3]);
      horizontal[4*g+3] <= HOR_W'(pair[4*g+2]) - HOR_W'(pair[4*g+3]);
    end
  end

  // Three row slots of delay. The delay lines shift in every cycle, which is
  // exact because the rows of one subblock row arrive back to back.
  logic signed [HOR_W-1:0] line [DELAY][LANES];

  always_ff @(posedge gclk) begin
    line[0] <= horizontal;
    for (int d = 1; d < DELAY; d++) begin
      line[d] <= line[d-1];
    end
  end

  // vertical transform, first butterfly
  logic signed [HALF_W-1:0] half [LANES][4];

  always_ff @(posedge gclk) begin
    for (int i = 0; i < LANES; i++) begin
      half[i][0] <= HALF_W'(line[DELAY-1][i]) + HALF_W'(line[PARTS-1][i]);
      half[i][1] <= HALF_W'(line[2*PARTS-1][i]) + HALF_W'(horizontal[i]);
      half[i][2] <= HALF_W'(line[DELAY-1][i]) - HALF_W'(line[PARTS-1][i]);
      half[i][3] <= HALF_W'(line[2*PARTS-1][i]) - HALF_W'(horizontal[i]);
    end
  end

  // vertical transform, second butterfly
  logic signed [COEF_W-1:0] coefficient [LANES][4];

  always_ff @(posedge gclk) begin
    for (int i = 0; i < LANES; i++) begin
      coefficient[i][0] <= COEF_W'(half[i][0]) + COEF_W'(half[i][1]);
      coefficient[i][1] <= COEF_W'(half[i][0]) - COEF_W'(half[i][1]);
      coefficient[i][2] <= COEF_W'(half[i][2]) + COEF_W'(half[i][3]);
      coefficient[i][3] <= COEF_W'(half[i][2]) - COEF_W'(half[i][3]);
    end
  end

  // Absolute values go in as one's complement, and the count of negative
  // coefficients is added once for all of them. A tree of 4:2 compressors
  // reduces the magnitudes to carry-save form without a carry chain, with a
  // register after its first two levels.
  logic [TREE_W-1:0]        early_sum [EARLY_LEVELS+1][PAIRS];
  logic [TREE_W-1:0]        early_carry [EARLY_LEVELS+1][PAIRS];
  logic [GROUP_COUNT_W-1:0] negative_count [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      negative_count[g] = '0;
      for (int i = 4*g; i < 4*g+4; i++) begin
        for (int m = 0; m < 4; m++) begin
          negative_count[g] = negative_count[g] + GROUP_COUNT_W'(coefficient[i][m][COEF_W-1]);
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k <= EARLY_LEVELS; k++) begin
      for (int n = 0; n < PAIRS; n++) begin
        early_sum[k][n] = '0;
        early_carry[k][n] = '0;
      end
    end
    for (int i = 0; i < LANES; i++) begin
      early_sum[0][2*i] = TREE_W'(magnitude(coefficient[i][0]));
      early_carry[0][2*i] = TREE_W'(magnitude(coefficient[i][1]));
      early_sum[0][2*i+1] = TREE_W'(magnitude(coefficient[i][2]));
      early_carry[0][2*i+1] = TREE_W'(magnitude(coefficient[i][3]));
    end
    for (int k = 1; k <= EARLY_LEVELS; k++) begin
      for (int n = 0; n < (PAIRS >> k); n++) begin
        {early_sum[k][n], early_carry[k][n]} = tree_compress(early_sum[k-1][2*n], early_carry[k-1][2*n],
                                                             early_sum[k-1][2*n+1], early_carry[k-1][2*n+1]);
      end
    end
  end

  logic [TREE_W-1:0]        mid_sum [MID_PAIRS];
  logic [TREE_W-1:0]        mid_carry [MID_PAIRS];
  logic [GROUP_COUNT_W-1:0] mid_negatives [GROUPS];

  always_ff @(posedge gclk) begin
    for (int n = 0; n < MID_PAIRS; n++) begin
      mid_sum[n] <= early_sum[EARLY_LEVELS][n];
      mid_carry[n] <= early_carry[EARLY_LEVELS][n];
    end
    mid_negatives <= negative_count;
  end

  // rest of the tree, and the negative count of all groups
  logic [NEGATIVE_W-1:0] negatives;

  always_comb begin
    negatives = '0;
    for (int g = 0; g < GROUPS; g++) begin
      negatives = negatives + NEGATIVE_W'(mid_negatives[g]);
    end
  end

  logic [TREE_W-1:0] late_sum [LEVELS-EARLY_LEVELS+1][MID_PAIRS];
  logic [TREE_W-1:0] late_carry [LEVELS-EARLY_LEVELS+1][MID_PAIRS];

  always_comb begin
    for (int k = 0; k <= LEVELS - EARLY_LEVELS; k++) begin
      for (int n = 0; n < MID_PAIRS; n++) begin
        late_sum[k][n] = '0;
        late_carry[k][n] = '0;
      end
    end
    late_sum[0] = mid_sum;
    late_carry[0] = mid_carry;
    for (int k = 1; k <= LEVELS - EARLY_LEVELS; k++) begin
      for (int n = 0; n < (MID_PAIRS >> k); n++) begin
        {late_sum[k][n], late_carry[k][n]} = tree_compress(late_sum[k-1][2*n], late_carry[k-1][2*n],
                                                           late_sum[k-1][2*n+1], late_carry[k-1][2*n+1]);
      end
    end
  end

  // Candidate total in carry-save form. The fourth row of subblock row 0
  // loads it. The reset is there for simulation only: without it the
  // synthesized load keeps an unknown in four-state simulation, because it
  // still reads the old total where the new one does not depend on it.
  logic [TOTAL_W-1:0] total_sum;
  logic [TOTAL_W-1:0] total_carry;
  logic [TOTAL_W-1:0] with_count_sum;
  logic [TOTAL_W-1:0] with_count_carry;
  logic [TOTAL_W-1:0] kept_sum;
  logic [TOTAL_W-1:0] kept_carry;

  assign {with_count_sum, with_count_carry} = compress3(TOTAL_W'(late_sum[LEVELS-EARLY_LEVELS][0]),
                                                        TOTAL_W'(late_carry[LEVELS-EARLY_LEVELS][0]),
                                                        TOTAL_W'(negatives));
  assign kept_sum = first[6] ? '0 : total_sum;
  assign kept_carry = first[6] ? '0 : total_carry;

  always_ff @(posedge gclk) begin
    if (rst) begin
      total_sum <= '0;
      total_carry <= '0;
    end else if (coef[6]) begin
      {total_sum, total_carry} <= compress4(kept_sum, kept_carry, with_count_sum, with_count_carry);
    end
  end

  // final add in two halves
  logic [LOW_W-1:0]         low;
  logic                     low_carry;
  logic [TOTAL_W-LOW_W-1:0] high_sum;
  logic [TOTAL_W-LOW_W-1:0] high_carry;

  always_ff @(posedge gclk) begin
    {low_carry, low} <= (LOW_W+1)'(total_sum[LOW_W-1:0]) + (LOW_W+1)'(total_carry[LOW_W-1:0]);
    high_sum <= total_sum[TOTAL_W-1:LOW_W];
    high_carry <= total_carry[TOTAL_W-1:LOW_W];
  end

  always_ff @(posedge clk) begin
    cost_satd <= last[8] ? SATD_W'({high_sum + high_carry + (TOTAL_W-LOW_W)'(low_carry), low}) : '0;
    cost_tag <= last[8] ? tag : '0;
  end

endmodule
