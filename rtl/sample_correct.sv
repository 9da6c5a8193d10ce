// One correction lane: refinement offset, rounding and clip to 10 bits
module sample_correct
  import bdof_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      stage_en,
  input  logic                      scan_en,
  input  logic signed [V_W-1:0]     vx,
  input  logic signed [V_W-1:0]     vy,
  input  logic signed [GDIFF_W-1:0] gdx,
  input  logic signed [GDIFF_W-1:0] gdy,
  input  logic [PSUM_W-1:0]         psum,
  output logic [ORIG_W-1:0]         sample
);

  localparam int PROD_W = V_W + GDIFF_W;
  localparam int UPPER_W = PSUM_W - SHIFT4 + 3;
  localparam int LOWER_W = SHIFT4 + 2;
  localparam int MAX_SAMPLE = (1 << ORIG_W) - 1;

  logic gclk;

  clock_gate u_cg (
    .clk    (clk),
    .enable (stage_en | rst),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // products
  logic signed [PROD_W-1:0] product_x;
  logic signed [PROD_W-1:0] product_y;
  logic [PSUM_W-1:0]        sum_1;

  always_ff @(posedge gclk) begin
    product_x <= vx * gdx;
    product_y <= vy * gdy;
    sum_1 <= psum;
  end

  // The sum is split at the rounding shift. The five bits below it only give
  // a carry of 0 to 3, which is added in the next stage.
  logic signed [UPPER_W-1:0] upper;
  logic [LOWER_W-1:0]        lower;
  logic [1:0]                lower_carry;

  assign lower = LOWER_W'(sum_1[SHIFT4-1:0]) + LOWER_W'(OFFSET4) +
                 LOWER_W'(product_x[SHIFT4-1:0]) + LOWER_W'(product_y[SHIFT4-1:0]);

  always_ff @(posedge gclk) begin
    upper <= UPPER_W'(sum_1[PSUM_W-1:SHIFT4]) + UPPER_W'(product_x >>> SHIFT4) + UPPER_W'(product_y >>> SHIFT4);
    lower_carry <= 2'(lower >> SHIFT4);
  end

  // carry in and clip
  logic signed [UPPER_W-1:0] scaled;

  assign scaled = upper + UPPER_W'(lower_carry);

  always_ff @(posedge gclk) begin
    if (scaled < 0) begin
      sample <= '0;
    end else if (scaled > UPPER_W'(MAX_SAMPLE)) begin
      sample <= ORIG_W'(MAX_SAMPLE);
    end else begin
      sample <= ORIG_W'(scaled);
    end
  end

endmodule
