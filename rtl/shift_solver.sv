// Refinement vx, vy of one subblock a cycle.
// The first stage finds the leading one of sGx2 and shifts and clips vx. The
// vy numerator is then reduced to carry-save form, added in two halves over
// two stages, and shifted and clipped in the second of them.
module shift_solver
  import bdof_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     stage_en,
  input  logic                     scan_en,
  input  logic                     in_valid,
  input  logic [3:0]               in_sb,
  input  logic                     in_bdof,
  input  logic [GX2_W-1:0]         sgx2,
  input  logic [GX2_W-1:0]         sgy2,
  input  logic signed [GXGY_W-1:0] sgxgy,
  input  logic signed [GXDI_W-1:0] sgxdi,
  input  logic signed [GXDI_W-1:0] sgydi,
  output logic                     out_valid,
  output logic [3:0]               out_sb,
  output logic signed [V_W-1:0]    vx,
  output logic signed [V_W-1:0]    vy
);

  localparam int LEAD_W = $clog2(GX2_W);
  localparam int XNUM_W = GXDI_W + 2;
  localparam int YNUM_W = GXDI_W + 4;
  localparam int LOW_W = 13;

  function automatic logic [LEAD_W-1:0] leading_one(input logic [GX2_W-1:0] value);
    leading_one = '0;
    for (int i = 0; i < GX2_W; i++) begin
      if (value[i]) begin
        leading_one = LEAD_W'(i);
      end
    end
  endfunction

  function automatic logic signed [V_W-1:0] clip_x(input logic signed [XNUM_W-1:0] value);
    if (value > XNUM_W'(V_LIMIT)) begin
      clip_x = V_W'(V_LIMIT);
    end else if (value < -XNUM_W'(V_LIMIT)) begin
      clip_x = -V_W'(V_LIMIT);
    end else begin
      clip_x = V_W'(value);
    end
  endfunction

  function automatic logic signed [V_W-1:0] clip_y(input logic signed [YNUM_W-1:0] value);
    if (value > YNUM_W'(V_LIMIT)) begin
      clip_y = V_W'(V_LIMIT);
    end else if (value < -YNUM_W'(V_LIMIT)) begin
      clip_y = -V_W'(V_LIMIT);
    end else begin
      clip_y = V_W'(value);
    end
  endfunction

  function automatic logic [2*YNUM_W-1:0] compress(input logic [YNUM_W-1:0] a, input logic [YNUM_W-1:0] b,
                                                    input logic [YNUM_W-1:0] c);
    compress = {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
  endfunction

  logic gclk;

  clock_gate u_cg (
    .clk    (clk),
    .enable (stage_en | rst),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // valid pipeline
  logic [3:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      out_valid <= 1'b0;
    end else begin
      valid <= {valid[2:1], in_valid};
      out_valid <= valid[3];
    end
  end

  // vx
  logic [3:0]               sb_1;
  logic                     off_y_1;
  logic [LEAD_W-1:0]        lead_y_1;
  logic signed [GXGY_W-1:0] gxgy_1;
  logic signed [GXDI_W-1:0] gydi_1;
  logic signed [V_W-1:0]    vx_1;
  logic signed [XNUM_W-1:0] x_shifted;

  assign x_shifted = (XNUM_W'(sgxdi) <<< 2) >>> leading_one(sgx2);

  always_ff @(posedge gclk) begin
    sb_1 <= in_sb;
    off_y_1 <= !in_bdof || (sgy2 == '0);
    lead_y_1 <= leading_one(sgy2);
    gxgy_1 <= sgxgy;
    gydi_1 <= sgydi;
    vx_1 <= (!in_bdof || (sgx2 == '0)) ? '0 : clip_x(x_shifted);
  end

  // The vy numerator is taken twice, plus one, so that the halving of
  // vx*sGxGy joins the final shift: 8*sGydI + 1 - vx*sGxGy. Each partial
  // product of vx below its sign bit is subtracted as its complement plus one,
  // and the constants 1 + 4 fill the three zero bits of 8*sGydI.
  logic [YNUM_W-1:0] operand [6];
  logic [YNUM_W-1:0] level_1 [4];
  logic [YNUM_W-1:0] level_2 [2];

  always_comb begin
    operand[0] = {(YNUM_W-3)'(gydi_1), 3'b101};
    for (int i = 0; i < V_W - 1; i++) begin
      operand[i+1] = vx_1[i] ? ~(YNUM_W'(gxgy_1) << i) : '1;
    end
    operand[V_W] = vx_1[V_W-1] ? YNUM_W'(gxgy_1) << (V_W - 1) : '0;
    {level_1[0], level_1[1]} = compress(operand[0], operand[1], operand[2]);
    {level_1[2], level_1[3]} = compress(operand[3], operand[4], operand[5]);
    {level_2[0], level_2[1]} = compress(level_1[0], level_1[1], level_1[2]);
  end

  // carry-save numerator
  logic [3:0]            sb_2;
  logic                  off_y_2;
  logic [LEAD_W-1:0]     lead_y_2;
  logic signed [V_W-1:0] vx_2;
  logic [YNUM_W-1:0]     partial_sum;
  logic [YNUM_W-1:0]     partial_carry;

  always_ff @(posedge gclk) begin
    sb_2 <= sb_1;
    off_y_2 <= off_y_1;
    lead_y_2 <= lead_y_1;
    vx_2 <= vx_1;
    {partial_sum, partial_carry} <= compress(level_2[0], level_2[1], level_1[3]);
  end

  // numerator, lower half
  logic [3:0]              sb_3;
  logic                    off_y_3;
  logic [LEAD_W-1:0]       lead_y_3;
  logic signed [V_W-1:0]   vx_3;
  logic [LOW_W-1:0]        low_3;
  logic                    low_carry_3;
  logic [YNUM_W-LOW_W-1:0] high_sum_3;
  logic [YNUM_W-LOW_W-1:0] high_carry_3;

  always_ff @(posedge gclk) begin
    sb_3 <= sb_2;
    off_y_3 <= off_y_2;
    lead_y_3 <= lead_y_2;
    vx_3 <= vx_2;
    {low_carry_3, low_3} <= (LOW_W+1)'(partial_sum[LOW_W-1:0]) + (LOW_W+1)'(partial_carry[LOW_W-1:0]);
    high_sum_3 <= partial_sum[YNUM_W-1:LOW_W];
    high_carry_3 <= partial_carry[YNUM_W-1:LOW_W];
  end

  // numerator, upper half, then vy with one more shift for the doubling
  logic signed [YNUM_W-1:0] y_numerator;
  logic signed [YNUM_W-1:0] y_shifted;

  assign y_numerator = {high_sum_3 + high_carry_3 + (YNUM_W-LOW_W)'(low_carry_3), low_3};
  assign y_shifted = y_numerator >>> (lead_y_3 + 1'b1);

  always_ff @(posedge gclk) begin
    out_sb <= sb_3;
    vx <= vx_3;
    vy <= off_y_3 ? '0 : clip_y(y_shifted);
  end

endmodule
