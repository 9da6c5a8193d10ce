// Gradient-row buffer between the gradient lanes and the correction lanes.
// The parts of each block row (gdx, gdy and psum of every column) are
// collected, written to the three macros in an even cycle and read back in an
// odd cycle, so that the correction lanes take the row CORR_DELAY cycles after
// the gradient lanes took it. The read also paces the original-row read in
// row fetch and the control that goes with the corrected row.
module grad_row_buffer
  import bdof_pkg::*;
#(
  parameter int LANES = 8,
  parameter int CORR_DELAY = ((5 * (BLOCK / LANES) - 1 + GRAD_LAT + CORR_LAT + 3 + SOLVE_LAT + 2
                               + (BLOCK / LANES) - 1) / (BLOCK / LANES)) * (BLOCK / LANES)
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        even_cycle,

  // from the gradient lanes
  input  logic                        in_valid,
  input  logic [1:0]                  in_part,
  input  logic [LANES*GDIFF_W-1:0]    gdx,
  input  logic [LANES*GDIFF_W-1:0]    gdy,
  input  logic [LANES*PSUM_W-1:0]     psum,

  // to the correction lanes
  output logic                        read_issue,
  output logic                        corr_next_valid,
  output logic [3:0]                  corr_next_row,
  output logic [1:0]                  corr_next_part,
  output logic                        corr_busy,
  output logic [LANES*GDIFF_W-1:0]    corr_gdx,
  output logic [LANES*GDIFF_W-1:0]    corr_gdy,
  output logic [LANES*PSUM_W-1:0]     corr_psum
);

  localparam int PARTS       = BLOCK / LANES;
  localparam int PART_W      = (PARTS > 2) ? 2 : 1;
  localparam int CORR_MIN    = 5 * PARTS - 1 + GRAD_LAT + CORR_LAT + 3 + SOLVE_LAT + 2;
  localparam int READ_OFFSET = CORR_DELAY - GRAD_LAT - 3;
  localparam int RING        = 32;
  localparam int GDIFF_ROW   = BLOCK * GDIFF_W;
  localparam int PSUM_ROW    = BLOCK * PSUM_W;
  localparam int GDIFF_PART  = LANES * GDIFF_W;
  localparam int PSUM_PART   = LANES * PSUM_W;

  // The delay must cover the solve path of the first row of a subblock row,
  // and the read must follow the write and stay inside the ring.
  corr_delay_covers_solve : assert property (@(posedge clk) CORR_DELAY >= CORR_MIN);
  corr_delay_whole_rows : assert property (@(posedge clk) CORR_DELAY % PARTS == 0);
  read_after_write : assert property (@(posedge clk) READ_OFFSET >= 2 * PARTS);
  ring_deep_enough : assert property (@(posedge clk) READ_OFFSET < (RING - 1) * PARTS);

  logic last_part;
  logic row_start;

  assign last_part = in_valid && (in_part == 2'(PARTS - 1));
  assign row_start = in_valid && (in_part == 2'd0);

  // collect parts
  logic collect_gclk;

  clock_gate u_collect_gate (
    .clk    (clk),
    .enable (in_valid | rst),
    .test_en(scan_en),
    .gclk   (collect_gclk)
  );

  logic [GDIFF_PART-1:0] collect_gdx_q  [PARTS-1];
  logic [GDIFF_PART-1:0] collect_gdy_q  [PARTS-1];
  logic [PSUM_PART-1:0]  collect_psum_q [PARTS-1];

  always_ff @(posedge collect_gclk) begin
    collect_gdx_q[PARTS-2]  <= gdx;
    collect_gdy_q[PARTS-2]  <= gdy;
    collect_psum_q[PARTS-2] <= psum;
    for (int p = 0; p < PARTS - 2; p++) begin
      collect_gdx_q[p]  <= collect_gdx_q[p+1];
      collect_gdy_q[p]  <= collect_gdy_q[p+1];
      collect_psum_q[p] <= collect_psum_q[p+1];
    end
  end

  // write register at the macros
  logic write_gclk;

  clock_gate u_write_gate (
    .clk    (clk),
    .enable (last_part | rst),
    .test_en(scan_en),
    .gclk   (write_gclk)
  );

  logic [GDIFF_ROW-1:0] write_gdx_q;
  logic [GDIFF_ROW-1:0] write_gdy_q;
  logic [PSUM_ROW-1:0]  write_psum_q;

  always_ff @(posedge write_gclk) begin
    for (int p = 0; p < PARTS - 1; p++) begin
      write_gdx_q[p*GDIFF_PART +: GDIFF_PART] <= collect_gdx_q[p];
      write_gdy_q[p*GDIFF_PART +: GDIFF_PART] <= collect_gdy_q[p];
      write_psum_q[p*PSUM_PART +: PSUM_PART]  <= collect_psum_q[p];
    end
    write_gdx_q[(PARTS-1)*GDIFF_PART +: GDIFF_PART] <= gdx;
    write_gdy_q[(PARTS-1)*GDIFF_PART +: GDIFF_PART] <= gdy;
    write_psum_q[(PARTS-1)*PSUM_PART +: PSUM_PART]  <= psum;
  end

  // write in the next even cycle
  logic       write_pending_q;
  logic       write;
  logic [4:0] write_ptr_q;

  assign write = write_pending_q && even_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending_q <= 1'b0;
      write_ptr_q     <= '0;
    end else begin
      write_pending_q <= last_part || (write_pending_q && !even_cycle);
      write_ptr_q     <= write_ptr_q + 5'(write);
    end
  end

  // read back READ_OFFSET cycles after part 0 left the gradient lanes
  logic [4:0] read_ptr_q;
  logic [3:0] read_row_q;

  delay_line #(
    .WIDTH(1),
    .DEPTH(READ_OFFSET)
  ) u_read_delay (
    .clk(clk),
    .rst(rst),
    .d  (row_start),
    .q  (read_issue)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ptr_q <= '0;
      read_row_q <= '0;
    end else if (read_issue) begin
      read_ptr_q <= read_ptr_q + 1'b1;
      read_row_q <= read_row_q + 1'b1;
    end
  end

  // Checks start once the first reset has acted, so that a random start
  // state before it is not judged. Synthesis removes this register.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  read_in_odd_cycle : assert property (@(posedge clk) disable iff (rst || !checks_armed) !read_issue || !even_cycle);
  write_in_time : assert property (@(posedge clk) disable iff (rst || !checks_armed) !(last_part && write_pending_q && !write));

  // macros
  logic       macro_enable;
  logic [5:0] macro_address;

  assign macro_enable = write | read_issue;
  assign macro_address = write ? {1'b0, write_ptr_q} : {1'b0, read_ptr_q};

  logic [GDIFF_ROW-1:0] read_gdx;
  logic [GDIFF_ROW-1:0] read_gdy;
  logic [PSUM_ROW-1:0]  read_psum;

  sram_64x256 #(
    .WIDTH(GDIFF_ROW)
  ) u_grad_h (
    .clk    (clk),
    .enable (macro_enable),
    .write  (write),
    .address(macro_address),
    .wdata  (write_gdx_q),
    .rdata  (read_gdx)
  );

  sram_64x256 #(
    .WIDTH(GDIFF_ROW)
  ) u_grad_v (
    .clk    (clk),
    .enable (macro_enable),
    .write  (write),
    .address(macro_address),
    .wdata  (write_gdy_q),
    .rdata  (read_gdy)
  );

  sram_64x256 #(
    .WIDTH(PSUM_ROW)
  ) u_pred_sum (
    .clk    (clk),
    .enable (macro_enable),
    .write  (write),
    .address(macro_address),
    .wdata  (write_psum_q),
    .rdata  (read_psum)
  );

  // read registers at the macros
  logic       read_data_q;
  logic [3:0] read_data_row_q;
  logic       read_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_data_q     <= 1'b0;
      read_data_row_q <= '0;
    end else begin
      read_data_q     <= read_issue;
      read_data_row_q <= read_row_q;
    end
  end

  clock_gate u_read_gate (
    .clk    (clk),
    .enable (read_data_q | rst),
    .test_en(scan_en),
    .gclk   (read_gclk)
  );

  logic [GDIFF_ROW-1:0] row_gdx_q;
  logic [GDIFF_ROW-1:0] row_gdy_q;
  logic [PSUM_ROW-1:0]  row_psum_q;

  always_ff @(posedge read_gclk) begin
    row_gdx_q  <= read_gdx;
    row_gdy_q  <= read_gdy;
    row_psum_q <= read_psum;
  end

  // part sequence
  part_counter #(
    .PARTS(PARTS)
  ) u_parts (
    .clk     (clk),
    .rst     (rst),
    .load    (read_data_q),
    .load_row(read_data_row_q),
    .valid   (corr_next_valid),
    .row     (corr_next_row),
    .part    (corr_next_part)
  );

  logic corr_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_valid_q <= 1'b0;
    end else begin
      corr_valid_q <= corr_next_valid;
    end
  end

  assign corr_busy = corr_next_valid | corr_valid_q;

  // distribution registers, one set per correction lane
  logic              distribute_gclk;
  logic [PART_W-1:0] select_part;

  assign select_part = corr_next_part[PART_W-1:0];

  clock_gate u_distribute_gate (
    .clk    (clk),
    .enable (corr_next_valid | rst),
    .test_en(scan_en),
    .gclk   (distribute_gclk)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_dist
    logic [GDIFF_W-1:0] gdx_q;
    logic [GDIFF_W-1:0] gdy_q;
    logic [PSUM_W-1:0]  psum_q;
    logic [GDIFF_W-1:0] gdx_option  [PARTS];
    logic [GDIFF_W-1:0] gdy_option  [PARTS];
    logic [PSUM_W-1:0]  psum_option [PARTS];

    for (genvar p = 0; p < PARTS; p++) begin : g_option
      assign gdx_option[p]  = row_gdx_q[(p*LANES+i)*GDIFF_W +: GDIFF_W];
      assign gdy_option[p]  = row_gdy_q[(p*LANES+i)*GDIFF_W +: GDIFF_W];
      assign psum_option[p] = row_psum_q[(p*LANES+i)*PSUM_W +: PSUM_W];
    end

    always_ff @(posedge distribute_gclk) begin
      gdx_q  <= gdx_option[select_part];
      gdy_q  <= gdy_option[select_part];
      psum_q <= psum_option[select_part];
    end

    assign corr_gdx[i*GDIFF_W +: GDIFF_W] = gdx_q;
    assign corr_gdy[i*GDIFF_W +: GDIFF_W] = gdy_q;
    assign corr_psum[i*PSUM_W +: PSUM_W]  = psum_q;
  end

endmodule
