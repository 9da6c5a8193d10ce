// BDOF refinement and SATD cost unit.
// Row fetch stores up to three candidates and feeds the gradient lanes one
// row part a cycle. The correlation sums go through the shift solver into the
// refinement store, while the gradient-row buffer holds each row until its
// refinement is ready. The correction lanes then rebuild the samples, and the
// SATD unit scores them against the original rows into the cost FIFO.
module bdof_satd
  import bdof_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   row_valid,
  output logic                   row_ready,
  input  logic [ROW_W-1:0]       row_data,
  output logic                   cost_valid,
  input  logic                   cost_ready,
  output logic [COST_W-1:0]      cost_data,
  input  logic                   csr_req,
  input  logic                   csr_we,
  input  logic [CSR_ADDR_W-1:0]  csr_addr,
  input  logic [CSR_DATA_W-1:0]  csr_wdata,
  output logic                   csr_ack,
  output logic [CSR_DATA_W-1:0]  csr_rdata,
  input  logic                   clk,
  input  logic                   cfg_clk,
  input  logic                   rst_n,
  input  logic                   cfg_rst_n,
  input  logic                   scan_en,
  // Scan chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int GROUPS = LANES / 4;

  assign scan_out = '0;

  // resets
  logic rst;
  logic cfg_rst;

  reset_sync u_core_reset (
    .clk  (clk),
    .rst_n(rst_n),
    .rst  (rst)
  );

  reset_sync u_cfg_reset (
    .clk  (cfg_clk),
    .rst_n(cfg_rst_n),
    .rst  (cfg_rst)
  );

  // configuration reset seen from the core, for the register port crossing
  logic cfg_rst_in_core;

  reset_sync u_cfg_reset_core (
    .clk  (clk),
    .rst_n(cfg_rst_n),
    .rst  (cfg_rst_in_core)
  );

  // row fetch
  logic                      mode_bdof_en;
  logic                      start_grant;
  logic                      start;
  logic                      even_cycle;
  logic                      lane_busy;
  logic                      lane_valid;
  logic [3:0]                lane_row;
  logic [1:0]                lane_part;
  logic                      lane_bdof;
  logic [LANES*SAMPLE_W-1:0] l0_c;
  logic [LANES*SAMPLE_W-1:0] l0_w;
  logic [LANES*SAMPLE_W-1:0] l0_e;
  logic [LANES*SAMPLE_W-1:0] l0_n;
  logic [LANES*SAMPLE_W-1:0] l0_s;
  logic [LANES*SAMPLE_W-1:0] l1_c;
  logic [LANES*SAMPLE_W-1:0] l1_w;
  logic [LANES*SAMPLE_W-1:0] l1_e;
  logic [LANES*SAMPLE_W-1:0] l1_n;
  logic [LANES*SAMPLE_W-1:0] l1_s;
  logic                      orig_read;
  logic                      satd_valid;
  logic [3:0]                satd_row;
  logic [1:0]                satd_part;
  logic [TAG_W-1:0]          satd_tag;
  logic [LANES*ORIG_W-1:0]   satd_orig;
  logic [1:0]                stored;
  logic                      candidate_event;
  logic                      parity_event;
  logic                      index_event;
  logic                      tag_event;

  row_fetch #(
    .LANES(LANES)
  ) u_row_fetch (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_data       (row_data),
    .mode_bdof_en   (mode_bdof_en),
    .start_grant    (start_grant),
    .start          (start),
    .even_cycle     (even_cycle),
    .lane_busy      (lane_busy),
    .lane_valid     (lane_valid),
    .lane_row       (lane_row),
    .lane_part      (lane_part),
    .lane_bdof      (lane_bdof),
    .l0_c           (l0_c),
    .l0_w           (l0_w),
    .l0_e           (l0_e),
    .l0_n           (l0_n),
    .l0_s           (l0_s),
    .l1_c           (l1_c),
    .l1_w           (l1_w),
    .l1_e           (l1_e),
    .l1_n           (l1_n),
    .l1_s           (l1_s),
    .orig_read      (orig_read),
    .satd_valid     (satd_valid),
    .satd_row       (satd_row),
    .satd_part      (satd_part),
    .satd_tag       (satd_tag),
    .satd_orig      (satd_orig),
    .stored         (stored),
    .candidate_event(candidate_event),
    .parity_event   (parity_event),
    .index_event    (index_event),
    .tag_event      (tag_event)
  );

  // stage enables
  logic corr_busy;
  logic lane_en;
  logic accum_en;
  logic solve_en;
  logic correct_en;
  logic satd_en;

  stage_enable #(
    .HOLD(GRAD_LAT + 2)
  ) u_lane_enable (
    .clk   (clk),
    .rst   (rst),
    .busy  (lane_busy),
    .enable(lane_en)
  );

  stage_enable #(
    .HOLD(GRAD_LAT + CORR_LAT + 6)
  ) u_accum_enable (
    .clk   (clk),
    .rst   (rst),
    .busy  (lane_busy),
    .enable(accum_en)
  );

  stage_enable #(
    .HOLD(GRAD_LAT + CORR_LAT + SOLVE_LAT + 8)
  ) u_solve_enable (
    .clk   (clk),
    .rst   (rst),
    .busy  (lane_busy),
    .enable(solve_en)
  );

  stage_enable #(
    .HOLD(CORRECT_LAT + 2)
  ) u_correct_enable (
    .clk   (clk),
    .rst   (rst),
    .busy  (corr_busy),
    .enable(correct_en)
  );

  stage_enable #(
    .HOLD(CORRECT_LAT + SATD_LAT + 3)
  ) u_satd_enable (
    .clk   (clk),
    .rst   (rst),
    .busy  (corr_busy),
    .enable(satd_en)
  );

  // gradient lanes
  logic [LANES*ABS_W-1:0]    abs_h;
  logic [LANES*ABS_W-1:0]    abs_v;
  logic [LANES*GXGY_T_W-1:0] gxgy;
  logic [LANES*DI_T_W-1:0]   gxdi;
  logic [LANES*DI_T_W-1:0]   gydi;
  logic [LANES*GDIFF_W-1:0]  gdx;
  logic [LANES*GDIFF_W-1:0]  gdy;
  logic [LANES*PSUM_W-1:0]   psum;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    gradient_lane u_lane (
      .clk     (clk),
      .rst     (rst),
      .stage_en(lane_en),
      .scan_en (scan_en),
      .l0_c    (l0_c[i*SAMPLE_W +: SAMPLE_W]),
      .l0_w    (l0_w[i*SAMPLE_W +: SAMPLE_W]),
      .l0_e    (l0_e[i*SAMPLE_W +: SAMPLE_W]),
      .l0_n    (l0_n[i*SAMPLE_W +: SAMPLE_W]),
      .l0_s    (l0_s[i*SAMPLE_W +: SAMPLE_W]),
      .l1_c    (l1_c[i*SAMPLE_W +: SAMPLE_W]),
      .l1_w    (l1_w[i*SAMPLE_W +: SAMPLE_W]),
      .l1_e    (l1_e[i*SAMPLE_W +: SAMPLE_W]),
      .l1_n    (l1_n[i*SAMPLE_W +: SAMPLE_W]),
      .l1_s    (l1_s[i*SAMPLE_W +: SAMPLE_W]),
      .abs_h   (abs_h[i*ABS_W +: ABS_W]),
      .abs_v   (abs_v[i*ABS_W +: ABS_W]),
      .gxgy    (gxgy[i*GXGY_T_W +: GXGY_T_W]),
      .gxdi    (gxdi[i*DI_T_W +: DI_T_W]),
      .gydi    (gydi[i*DI_T_W +: DI_T_W]),
      .gdx     (gdx[i*GDIFF_W +: GDIFF_W]),
      .gdy     (gdy[i*GDIFF_W +: GDIFF_W]),
      .psum    (psum[i*PSUM_W +: PSUM_W])
    );
  end

  // lane control, aligned with the lane outputs
  logic       accum_valid;
  logic [3:0] accum_row;
  logic [1:0] accum_part;
  logic       accum_bdof;

  delay_line #(
    .WIDTH(1 + 4 + 2 + 1),
    .DEPTH(GRAD_LAT)
  ) u_accum_delay (
    .clk(clk),
    .rst(rst),
    .d  ({lane_valid, lane_row, lane_part, lane_bdof}),
    .q  ({accum_valid, accum_row, accum_part, accum_bdof})
  );

  // correlation sums and solver
  logic                     sums_valid;
  logic [3:0]               sums_sb;
  logic                     sums_bdof;
  logic [GX2_W-1:0]         sgx2;
  logic [GX2_W-1:0]         sgy2;
  logic signed [GXGY_W-1:0] sgxgy;
  logic signed [GXDI_W-1:0] sgxdi;
  logic signed [GXDI_W-1:0] sgydi;

  correlation_accum #(
    .LANES(LANES)
  ) u_corr (
    .clk       (clk),
    .rst       (rst),
    .stage_en  (accum_en),
    .scan_en   (scan_en),
    .in_valid  (accum_valid),
    .in_row    (accum_row),
    .in_part   (accum_part),
    .in_bdof   (accum_bdof),
    .abs_h     (abs_h),
    .abs_v     (abs_v),
    .gxgy      (gxgy),
    .gxdi      (gxdi),
    .gydi      (gydi),
    .sums_valid(sums_valid),
    .sums_sb   (sums_sb),
    .sums_bdof (sums_bdof),
    .sgx2      (sgx2),
    .sgy2      (sgy2),
    .sgxgy     (sgxgy),
    .sgxdi     (sgxdi),
    .sgydi     (sgydi)
  );

  logic                  solve_valid;
  logic [3:0]            solve_sb;
  logic signed [V_W-1:0] vx;
  logic signed [V_W-1:0] vy;

  shift_solver u_solver (
    .clk      (clk),
    .rst      (rst),
    .stage_en (solve_en),
    .scan_en  (scan_en),
    .in_valid (sums_valid),
    .in_sb    (sums_sb),
    .in_bdof  (sums_bdof),
    .sgx2     (sgx2),
    .sgy2     (sgy2),
    .sgxgy    (sgxgy),
    .sgxdi    (sgxdi),
    .sgydi    (sgydi),
    .out_valid(solve_valid),
    .out_sb   (solve_sb),
    .vx       (vx),
    .vy       (vy)
  );

  // gradient rows
  logic                     corr_next_valid;
  logic [3:0]               corr_next_row;
  logic [1:0]               corr_next_part;
  logic [LANES*GDIFF_W-1:0] corr_gdx;
  logic [LANES*GDIFF_W-1:0] corr_gdy;
  logic [LANES*PSUM_W-1:0]  corr_psum;

  grad_row_buffer #(
    .LANES(LANES)
  ) u_grad_rows (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .even_cycle     (even_cycle),
    .in_valid       (accum_valid),
    .in_part        (accum_part),
    .gdx            (gdx),
    .gdy            (gdy),
    .psum           (psum),
    .read_issue     (orig_read),
    .corr_next_valid(corr_next_valid),
    .corr_next_row  (corr_next_row),
    .corr_next_part (corr_next_part),
    .corr_busy      (corr_busy),
    .corr_gdx       (corr_gdx),
    .corr_gdy       (corr_gdy),
    .corr_psum      (corr_psum)
  );

  // refinements for the lane groups
  logic [GROUPS*V_W-1:0] group_vx;
  logic [GROUPS*V_W-1:0] group_vy;

  refine_store #(
    .LANES(LANES)
  ) u_refine (
    .clk         (clk),
    .in_valid    (solve_valid),
    .in_sb       (solve_sb),
    .vx          (vx),
    .vy          (vy),
    .select_valid(corr_next_valid),
    .select_row  (corr_next_row),
    .select_part (corr_next_part),
    .group_vx    (group_vx),
    .group_vy    (group_vy)
  );

  // correction lanes
  logic [LANES*ORIG_W-1:0] refined;

  for (genvar i = 0; i < LANES; i++) begin : g_correct
    sample_correct u_correct (
      .clk     (clk),
      .rst     (rst),
      .stage_en(correct_en),
      .scan_en (scan_en),
      .vx      (group_vx[(i/4)*V_W +: V_W]),
      .vy      (group_vy[(i/4)*V_W +: V_W]),
      .gdx     (corr_gdx[i*GDIFF_W +: GDIFF_W]),
      .gdy     (corr_gdy[i*GDIFF_W +: GDIFF_W]),
      .psum    (corr_psum[i*PSUM_W +: PSUM_W]),
      .sample  (refined[i*ORIG_W +: ORIG_W])
    );
  end

  // SATD and cost FIFO
  logic              cost_pulse;
  logic [SATD_W-1:0] cost_satd;
  logic [TAG_W-1:0]  cost_tag;

  satd_unit #(
    .LANES(LANES)
  ) u_satd (
    .clk       (clk),
    .rst       (rst),
    .stage_en  (satd_en),
    .scan_en   (scan_en),
    .in_valid  (satd_valid),
    .in_row    (satd_row),
    .in_part   (satd_part),
    .in_tag    (satd_tag),
    .refined   (refined),
    .orig      (satd_orig),
    .cost_valid(cost_pulse),
    .cost_satd (cost_satd),
    .cost_tag  (cost_tag)
  );

  logic       cost_event;
  logic [2:0] waiting;
  logic       processing;

  cost_fifo u_cost_fifo (
    .clk       (clk),
    .rst       (rst),
    .reserve   (start),
    .grant     (start_grant),
    .push      (cost_pulse),
    .push_data ({cost_tag, cost_satd}),
    .cost_valid(cost_valid),
    .cost_ready(cost_ready),
    .cost_data (cost_data),
    .taken     (cost_event),
    .waiting   (waiting),
    .processing(processing)
  );

  // register port
  csr_block #(
    .LANES(LANES)
  ) u_csr (
    .cfg_clk        (cfg_clk),
    .cfg_rst        (cfg_rst),
    .csr_req        (csr_req),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .clk            (clk),
    .rst            (rst),
    .cfg_rst_in_core(cfg_rst_in_core),
    .candidate_event(candidate_event),
    .cost_event     (cost_event),
    .parity_event   (parity_event),
    .index_event    (index_event),
    .tag_event      (tag_event),
    .stored         (stored),
    .processing     (processing),
    .waiting        (waiting),
    .mode_bdof_en   (mode_bdof_en)
  );

endmodule
