// Five correlation sums of every 4x4 subblock over its clamped 6x6 window.
// Each part of a block row is registered, and one adder set per four lanes
// sums the four own columns of its window while the neighbour columns are
// picked. A cycle later the three are added into the row sum, which goes into
// one or both banks (even and odd subblock rows) in a one-cycle accumulate.
// The four subblocks of a finished subblock row then leave one a cycle.
module correlation_accum
  import bdof_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      stage_en,
  input  logic                      scan_en,
  input  logic                      in_valid,
  input  logic [3:0]                in_row,
  input  logic [1:0]                in_part,
  input  logic                      in_bdof,
  input  logic [LANES*ABS_W-1:0]    abs_h,
  input  logic [LANES*ABS_W-1:0]    abs_v,
  input  logic [LANES*GXGY_T_W-1:0] gxgy,
  input  logic [LANES*DI_T_W-1:0]   gxdi,
  input  logic [LANES*DI_T_W-1:0]   gydi,
  output logic                      sums_valid,
  output logic [3:0]                sums_sb,
  output logic                      sums_bdof,
  output logic [GX2_W-1:0]          sgx2,
  output logic [GX2_W-1:0]          sgy2,
  output logic signed [GXGY_W-1:0]  sgxgy,
  output logic signed [GXDI_W-1:0]  sgxdi,
  output logic signed [GXDI_W-1:0]  sgydi
);

  localparam int PARTS = BLOCK / LANES;
  localparam int SETS = LANES / 4;
  localparam int COLUMNS = BLOCK / 4;

  // sums of four positions, and of six positions doubled at the block edge
  localparam int OWN_ABS_W = ABS_W + 2;
  localparam int OWN_GXGY_W = GXGY_T_W + 2;
  localparam int OWN_DI_W = DI_T_W + 2;
  localparam int ROW_ABS_W = ABS_W + 4;
  localparam int ROW_GXGY_W = GXGY_T_W + 4;
  localparam int ROW_DI_W = DI_T_W + 4;

  // Every sum is kept as a low part, a high part and the carry between them,
  // which is only added into the high part at the next update or on the way
  // out. Each adder is then half as long, so the one-cycle accumulate loop
  // stays short.
  localparam int SPLIT = 9;
  localparam int HIGH_W = GXDI_W - SPLIT;

  function automatic logic [GXDI_W:0] split_add(input logic [GXDI_W-1:0] a, input logic [GXDI_W-1:0] b,
                                                 input logic carry);
    logic [SPLIT:0]    low;
    logic [HIGH_W-1:0] high;
    low = (SPLIT+1)'(a[SPLIT-1:0]) + (SPLIT+1)'(b[SPLIT-1:0]);
    high = a[GXDI_W-1:SPLIT] + b[GXDI_W-1:SPLIT] + HIGH_W'(carry);
    split_add = {low[SPLIT], high, low[SPLIT-1:0]};
  endfunction

  function automatic logic [GXGY_W:0] split_gxgy(input logic [GXDI_W-1:0] a, input logic [GXDI_W-1:0] b,
                                                 input logic carry);
    logic [GXDI_W:0] sum;
    sum = split_add(a, b, carry);
    split_gxgy = {sum[GXDI_W], sum[GXGY_W-1:0]};
  endfunction

  function automatic logic [GX2_W:0] split_gx2(input logic [GXDI_W-1:0] a, input logic [GXDI_W-1:0] b,
                                               input logic carry);
    logic [GXDI_W:0] sum;
    sum = split_add(a, b, carry);
    split_gx2 = {sum[GXDI_W], sum[GX2_W-1:0]};
  endfunction

  function automatic logic in_even_window(input logic [3:0] row);
    in_even_window = (row <= 4'd4) || (row >= 4'd7 && row <= 4'd12);
  endfunction

  function automatic logic in_odd_window(input logic [3:0] row);
    in_odd_window = (row >= 4'd3 && row <= 4'd8) || (row >= 4'd11);
  endfunction

  logic gclk;

  clock_gate u_cg (
    .clk    (clk),
    .enable (stage_en | rst),
    .test_en(scan_en),
    .gclk   (gclk)
  );

  // input register
  logic                       cur_valid;
  logic [3:0]                 cur_row;
  logic [1:0]                 cur_part;
  logic                       cur_bdof;
  logic [ABS_W-1:0]           cur_abs_h [LANES];
  logic [ABS_W-1:0]           cur_abs_v [LANES];
  logic signed [GXGY_T_W-1:0] cur_gxgy [LANES];
  logic signed [DI_T_W-1:0]   cur_gxdi [LANES];
  logic signed [DI_T_W-1:0]   cur_gydi [LANES];

  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
    end else begin
      cur_valid <= in_valid;
    end
  end

  always_ff @(posedge gclk) begin
    cur_row <= in_row;
    cur_part <= in_part;
    cur_bdof <= in_bdof;
    for (int i = 0; i < LANES; i++) begin
      cur_abs_h[i] <= abs_h[i*ABS_W +: ABS_W];
      cur_abs_v[i] <= abs_v[i*ABS_W +: ABS_W];
      cur_gxgy[i] <= gxgy[i*GXGY_T_W +: GXGY_T_W];
      cur_gxdi[i] <= gxdi[i*DI_T_W +: DI_T_W];
      cur_gydi[i] <= gydi[i*DI_T_W +: DI_T_W];
    end
  end

  // Bank writes are decoded here, one enable for each bank and part, so the
  // accumulate loop only sees register outputs.
  logic             held_close;
  logic [PARTS-1:0] held_write [2];
  logic             held_first [2];
  logic             held_double;
  logic             held_bdof;
  logic [1:0]       held_subblock_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_close <= 1'b0;
      held_write[0] <= '0;
      held_write[1] <= '0;
    end else begin
      held_close <= cur_valid && (cur_part == 2'(PARTS - 1)) &&
                    (cur_row == 4'd4 || cur_row == 4'd8 || cur_row == 4'd12 || cur_row == 4'd15);
      for (int p = 0; p < PARTS; p++) begin
        held_write[0][p] <= cur_valid && in_even_window(cur_row) && (cur_part == 2'(p));
        held_write[1][p] <= cur_valid && in_odd_window(cur_row) && (cur_part == 2'(p));
      end
    end
  end

  always_ff @(posedge gclk) begin
    held_first[0] <= (cur_row == 4'd0) || (cur_row == 4'd7);
    held_first[1] <= (cur_row == 4'd3) || (cur_row == 4'd11);
    held_double <= (cur_row == 4'd0) || (cur_row == 4'd15);
    held_bdof <= cur_bdof;
    held_subblock_row <= (cur_row == 4'd15) ? 2'd3 : cur_row[3:2] - 2'd1;
  end

  // last column of the held part
  logic [ABS_W-1:0]           tail_abs_h;
  logic [ABS_W-1:0]           tail_abs_v;
  logic signed [GXGY_T_W-1:0] tail_gxgy;
  logic signed [DI_T_W-1:0]   tail_gxdi;
  logic signed [DI_T_W-1:0]   tail_gydi;

  always_ff @(posedge gclk) begin
    tail_abs_h <= cur_abs_h[LANES-1];
    tail_abs_v <= cur_abs_v[LANES-1];
    tail_gxgy <= cur_gxgy[LANES-1];
    tail_gxdi <= cur_gxdi[LANES-1];
    tail_gydi <= cur_gydi[LANES-1];
  end

  // row sum control
  logic             row_close;
  logic [PARTS-1:0] row_write [2];
  logic             row_first [2];
  logic             row_bdof;
  logic [1:0]       row_subblock_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_close <= 1'b0;
      row_write[0] <= '0;
      row_write[1] <= '0;
    end else begin
      row_close <= held_close;
      row_write <= held_write;
    end
  end

  always_ff @(posedge gclk) begin
    row_first <= held_first;
    row_bdof <= held_bdof;
    row_subblock_row <= held_subblock_row;
  end

  logic [ROW_ABS_W-1:0]         row_abs_h [SETS];
  logic [ROW_ABS_W-1:0]         row_abs_v [SETS];
  logic signed [ROW_GXGY_W-1:0] row_gxgy [SETS];
  logic signed [ROW_DI_W-1:0]   row_gxdi [SETS];
  logic signed [ROW_DI_W-1:0]   row_gydi [SETS];

  // Set s covers the window of the subblock column whose own four columns are
  // lanes 4s..4s+3 of the part.
  for (genvar s = 0; s < SETS; s++) begin : g_set
    logic [OWN_ABS_W-1:0]         own_abs_h;
    logic [OWN_ABS_W-1:0]         own_abs_v;
    logic signed [OWN_GXGY_W-1:0] own_gxgy;
    logic signed [OWN_DI_W-1:0]   own_gxdi;
    logic signed [OWN_DI_W-1:0]   own_gydi;
    logic [ABS_W-1:0]             left_abs_h;
    logic [ABS_W-1:0]             left_abs_v;
    logic signed [GXGY_T_W-1:0]   left_gxgy;
    logic signed [DI_T_W-1:0]     left_gxdi;
    logic signed [DI_T_W-1:0]     left_gydi;
    logic [ABS_W-1:0]             right_abs_h;
    logic [ABS_W-1:0]             right_abs_v;
    logic signed [GXGY_T_W-1:0]   right_gxgy;
    logic signed [DI_T_W-1:0]     right_gxdi;
    logic signed [DI_T_W-1:0]     right_gydi;
    logic [ROW_ABS_W-1:0]         sum_abs_h;
    logic [ROW_ABS_W-1:0]         sum_abs_v;
    logic signed [ROW_GXGY_W-1:0] sum_gxgy;
    logic signed [ROW_DI_W-1:0]   sum_gxdi;
    logic signed [ROW_DI_W-1:0]   sum_gydi;

    // own four columns
    always_ff @(posedge gclk) begin
      own_abs_h <= OWN_ABS_W'(cur_abs_h[4*s]) + OWN_ABS_W'(cur_abs_h[4*s+1]) +
                   OWN_ABS_W'(cur_abs_h[4*s+2]) + OWN_ABS_W'(cur_abs_h[4*s+3]);
      own_abs_v <= OWN_ABS_W'(cur_abs_v[4*s]) + OWN_ABS_W'(cur_abs_v[4*s+1]) +
                   OWN_ABS_W'(cur_abs_v[4*s+2]) + OWN_ABS_W'(cur_abs_v[4*s+3]);
      own_gxgy <= OWN_GXGY_W'(cur_gxgy[4*s]) + OWN_GXGY_W'(cur_gxgy[4*s+1]) +
                  OWN_GXGY_W'(cur_gxgy[4*s+2]) + OWN_GXGY_W'(cur_gxgy[4*s+3]);
      own_gxdi <= OWN_DI_W'(cur_gxdi[4*s]) + OWN_DI_W'(cur_gxdi[4*s+1]) +
                  OWN_DI_W'(cur_gxdi[4*s+2]) + OWN_DI_W'(cur_gxdi[4*s+3]);
      own_gydi <= OWN_DI_W'(cur_gydi[4*s]) + OWN_DI_W'(cur_gydi[4*s+1]) +
                  OWN_DI_W'(cur_gydi[4*s+2]) + OWN_DI_W'(cur_gydi[4*s+3]);
    end

    // Left neighbour column. In the first part column 0 stands in for it,
    // so column 0 counts twice.
    if (s == 0) begin : g_left_edge
      always_ff @(posedge gclk) begin
        if (cur_part == 2'd0) begin
          left_abs_h <= cur_abs_h[0];
          left_abs_v <= cur_abs_v[0];
          left_gxgy <= cur_gxgy[0];
          left_gxdi <= cur_gxdi[0];
          left_gydi <= cur_gydi[0];
        end else begin
          left_abs_h <= tail_abs_h;
          left_abs_v <= tail_abs_v;
          left_gxgy <= tail_gxgy;
          left_gxdi <= tail_gxdi;
          left_gydi <= tail_gydi;
        end
      end
    end else begin : g_left_inner
      always_ff @(posedge gclk) begin
        left_abs_h <= cur_abs_h[4*s-1];
        left_abs_v <= cur_abs_v[4*s-1];
        left_gxgy <= cur_gxgy[4*s-1];
        left_gxdi <= cur_gxdi[4*s-1];
        left_gydi <= cur_gydi[4*s-1];
      end
    end

    // Right neighbour column. The last set takes column 0 of the next part
    // straight from the inputs, or repeats column 15 in the last part.
    if (s == SETS - 1) begin : g_right_edge
      always_ff @(posedge gclk) begin
        if (cur_part == 2'(PARTS - 1)) begin
          right_abs_h <= cur_abs_h[LANES-1];
          right_abs_v <= cur_abs_v[LANES-1];
          right_gxgy <= cur_gxgy[LANES-1];
          right_gxdi <= cur_gxdi[LANES-1];
          right_gydi <= cur_gydi[LANES-1];
        end else begin
          right_abs_h <= abs_h[ABS_W-1:0];
          right_abs_v <= abs_v[ABS_W-1:0];
          right_gxgy <= gxgy[GXGY_T_W-1:0];
          right_gxdi <= gxdi[DI_T_W-1:0];
          right_gydi <= gydi[DI_T_W-1:0];
        end
      end
    end else begin : g_right_inner
      always_ff @(posedge gclk) begin
        right_abs_h <= cur_abs_h[4*s+4];
        right_abs_v <= cur_abs_v[4*s+4];
        right_gxgy <= cur_gxgy[4*s+4];
        right_gxdi <= cur_gxdi[4*s+4];
        right_gydi <= cur_gydi[4*s+4];
      end
    end

    // six-position sums, rows 0 and 15 counting twice
    assign sum_abs_h = ROW_ABS_W'(left_abs_h) + ROW_ABS_W'(own_abs_h) + ROW_ABS_W'(right_abs_h);
    assign sum_abs_v = ROW_ABS_W'(left_abs_v) + ROW_ABS_W'(own_abs_v) + ROW_ABS_W'(right_abs_v);
    assign sum_gxgy = ROW_GXGY_W'(left_gxgy) + ROW_GXGY_W'(own_gxgy) + ROW_GXGY_W'(right_gxgy);
    assign sum_gxdi = ROW_DI_W'(left_gxdi) + ROW_DI_W'(own_gxdi) + ROW_DI_W'(right_gxdi);
    assign sum_gydi = ROW_DI_W'(left_gydi) + ROW_DI_W'(own_gydi) + ROW_DI_W'(right_gydi);

    always_ff @(posedge gclk) begin
      row_abs_h[s] <= sum_abs_h << held_double;
      row_abs_v[s] <= sum_abs_v << held_double;
      row_gxgy[s] <= sum_gxgy <<< held_double;
      row_gxdi[s] <= sum_gxdi <<< held_double;
      row_gydi[s] <= sum_gydi <<< held_double;
    end
  end

  // Accumulator banks for even and odd subblock rows, one adder for each
  // accumulator. The first row of a window loads, so no clear is needed.
  logic [GX2_W-1:0]         acc_gx2 [2][COLUMNS];
  logic [GX2_W-1:0]         acc_gy2 [2][COLUMNS];
  logic signed [GXGY_W-1:0] acc_gxgy [2][COLUMNS];
  logic signed [GXDI_W-1:0] acc_gxdi [2][COLUMNS];
  logic signed [GXDI_W-1:0] acc_gydi [2][COLUMNS];
  logic                     carry_gx2 [2][COLUMNS];
  logic                     carry_gy2 [2][COLUMNS];
  logic                     carry_gxgy [2][COLUMNS];
  logic                     carry_gxdi [2][COLUMNS];
  logic                     carry_gydi [2][COLUMNS];

  always_ff @(posedge gclk) begin
    for (int b = 0; b < 2; b++) begin
      for (int j = 0; j < COLUMNS; j++) begin
        if (row_write[b][j / SETS]) begin
          if (row_first[b]) begin
            {carry_gx2[b][j], acc_gx2[b][j]} <= {1'b0, GX2_W'(row_abs_h[j % SETS])};
            {carry_gy2[b][j], acc_gy2[b][j]} <= {1'b0, GX2_W'(row_abs_v[j % SETS])};
            {carry_gxgy[b][j], acc_gxgy[b][j]} <= {1'b0, GXGY_W'(row_gxgy[j % SETS])};
            {carry_gxdi[b][j], acc_gxdi[b][j]} <= {1'b0, GXDI_W'(row_gxdi[j % SETS])};
            {carry_gydi[b][j], acc_gydi[b][j]} <= {1'b0, GXDI_W'(row_gydi[j % SETS])};
          end else begin
            {carry_gx2[b][j], acc_gx2[b][j]} <= split_gx2(GXDI_W'(acc_gx2[b][j]), GXDI_W'(row_abs_h[j % SETS]),
                                                          carry_gx2[b][j]);
            {carry_gy2[b][j], acc_gy2[b][j]} <= split_gx2(GXDI_W'(acc_gy2[b][j]), GXDI_W'(row_abs_v[j % SETS]),
                                                          carry_gy2[b][j]);
            {carry_gxgy[b][j], acc_gxgy[b][j]} <= split_gxgy(GXDI_W'(acc_gxgy[b][j]), GXDI_W'(row_gxgy[j % SETS]),
                                                            carry_gxgy[b][j]);
            {carry_gxdi[b][j], acc_gxdi[b][j]} <= split_add(acc_gxdi[b][j], GXDI_W'(row_gxdi[j % SETS]),
                                                            carry_gxdi[b][j]);
            {carry_gydi[b][j], acc_gydi[b][j]} <= split_add(acc_gydi[b][j], GXDI_W'(row_gydi[j % SETS]),
                                                            carry_gydi[b][j]);
          end
        end
      end
    end
  end

  // output sequence, one subblock a cycle
  logic       out_busy;
  logic [1:0] out_column;
  logic [1:0] out_row;
  logic       out_bdof;
  logic [1:0] pick_column;
  logic [1:0] pick_row;

  assign pick_column = row_close ? 2'd0 : out_column;
  assign pick_row = row_close ? row_subblock_row : out_row;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_busy <= 1'b0;
      out_column <= 2'd0;
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= row_close || out_busy;
      if (row_close) begin
        out_busy <= 1'b1;
        out_column <= 2'd1;
      end else if (out_busy) begin
        out_busy <= (out_column != 2'd3);
        out_column <= out_column + 2'd1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (row_close) begin
      out_row <= row_subblock_row;
      out_bdof <= row_bdof;
    end
    sums_sb <= {pick_row, pick_column};
    sums_bdof <= row_close ? row_bdof : out_bdof;
    sgx2 <= GX2_W'(split_add(GXDI_W'(acc_gx2[pick_row[0]][pick_column]), '0, carry_gx2[pick_row[0]][pick_column]));
    sgy2 <= GX2_W'(split_add(GXDI_W'(acc_gy2[pick_row[0]][pick_column]), '0, carry_gy2[pick_row[0]][pick_column]));
    sgxgy <= GXGY_W'(split_add(GXDI_W'(acc_gxgy[pick_row[0]][pick_column]), '0, carry_gxgy[pick_row[0]][pick_column]));
    sgxdi <= GXDI_W'(split_add(acc_gxdi[pick_row[0]][pick_column], '0, carry_gxdi[pick_row[0]][pick_column]));
    sgydi <= GXDI_W'(split_add(acc_gydi[pick_row[0]][pick_column], '0, carry_gydi[pick_row[0]][pick_column]));
  end

endmodule
