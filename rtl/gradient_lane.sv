// One sample lane of the gradient stage.
// The first stage forms the four gradients of both lists, the prediction
// difference and the prediction sum from the window samples. The second stage
// averages the gradients into tempH and tempV and derives the five correlation
// terms, the two gradient differences and the sum for the correction lanes.
module gradient_lane
  import bdof_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       stage_en,
  input  logic                       scan_en,
  input  logic [SAMPLE_W-1:0]        l0_c,
  input  logic [SAMPLE_W-1:0]        l0_w,
  input  logic [SAMPLE_W-1:0]        l0_e,
  input  logic [SAMPLE_W-1:0]        l0_n,
  input  logic [SAMPLE_W-1:0]        l0_s,
  input  logic [SAMPLE_W-1:0]        l1_c,
  input  logic [SAMPLE_W-1:0]        l1_w,
  input  logic [SAMPLE_W-1:0]        l1_e,
  input  logic [SAMPLE_W-1:0]        l1_n,
  input  logic [SAMPLE_W-1:0]        l1_s,
  output logic [ABS_W-1:0]           abs_h,
  output logic [ABS_W-1:0]           abs_v,
  output logic signed [GXGY_T_W-1:0] gxgy,
  output logic signed [DI_T_W-1:0]   gxdi,
  output logic signed [DI_T_W-1:0]   gydi,
  output logic signed [GDIFF_W-1:0]  gdx,
  output logic signed [GDIFF_W-1:0]  gdy,
  output logic [PSUM_W-1:0]          psum
);

  logic gclk;

  clock_gate u_cg (
    .clk    (clk),
    .enable (stage_en | rst),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // gradients, difference and sum
  logic signed [GRAD_W-1:0] grad_h0;
  logic signed [GRAD_W-1:0] grad_h1;
  logic signed [GRAD_W-1:0] grad_v0;
  logic signed [GRAD_W-1:0] grad_v1;
  logic signed [DI_T_W-1:0] diff;
  logic [PSUM_W-1:0]        sum_c;

  always_ff @(posedge gclk) begin
    grad_h0 <= GRAD_W'(l0_e[SAMPLE_W-1:SHIFT1]) - GRAD_W'(l0_w[SAMPLE_W-1:SHIFT1]);
    grad_h1 <= GRAD_W'(l1_e[SAMPLE_W-1:SHIFT1]) - GRAD_W'(l1_w[SAMPLE_W-1:SHIFT1]);
    grad_v0 <= GRAD_W'(l0_s[SAMPLE_W-1:SHIFT1]) - GRAD_W'(l0_n[SAMPLE_W-1:SHIFT1]);
    grad_v1 <= GRAD_W'(l1_s[SAMPLE_W-1:SHIFT1]) - GRAD_W'(l1_n[SAMPLE_W-1:SHIFT1]);
    diff    <= DI_T_W'(l1_c[SAMPLE_W-1:SHIFT2]) - DI_T_W'(l0_c[SAMPLE_W-1:SHIFT2]);
    sum_c   <= PSUM_W'(l0_c) + PSUM_W'(l1_c);
  end

  // tempH and tempV
  logic signed [GRAD_W:0]   sum_h;
  logic signed [GRAD_W:0]   sum_v;
  logic signed [GRAD_W-1:0] temp_h;
  logic signed [GRAD_W-1:0] temp_v;

  assign sum_h = (GRAD_W+1)'(grad_h0) + (GRAD_W+1)'(grad_h1);
  assign sum_v = (GRAD_W+1)'(grad_v0) + (GRAD_W+1)'(grad_v1);
  assign temp_h = GRAD_W'(sum_h >>> SHIFT3);
  assign temp_v = GRAD_W'(sum_v >>> SHIFT3);

  // signs of tempH and tempV
  logic negative_h;
  logic negative_v;
  logic zero_h;
  logic zero_v;

  assign negative_h = temp_h[GRAD_W-1];
  assign negative_v = temp_v[GRAD_W-1];
  assign zero_h = (temp_h == '0);
  assign zero_v = (temp_v == '0);

  // correlation terms and correction inputs
  always_ff @(posedge gclk) begin
    abs_h <= ABS_W'(negative_h ? -temp_h : temp_h);
    abs_v <= ABS_W'(negative_v ? -temp_v : temp_v);
    gxgy  <= zero_v ? '0 : (negative_v ? -GXGY_T_W'(temp_h) : GXGY_T_W'(temp_h));
    gxdi  <= zero_h ? '0 : (negative_h ? -diff : diff);
    gydi  <= zero_v ? '0 : (negative_v ? -diff : diff);
    gdx   <= GDIFF_W'(grad_h0) - GDIFF_W'(grad_h1);
    gdy   <= GDIFF_W'(grad_v0) - GDIFF_W'(grad_v1);
    psum  <= sum_c;
  end

endmodule
