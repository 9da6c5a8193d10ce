// Row fetch stores the row stream in three candidate slots of the window and
// original macros, writing only in even cycles and reading only in odd ones.
// A stored candidate starts at phase 0 once the cost FIFO grants it a place,
// and one padded row is read per slot of PARTS cycles, so the line buffer can
// give every lane its ten window samples for each part. Original rows follow
// the gradient-row reads, and the slot is freed after its last one.
module row_fetch
  import bdof_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // row stream
  input  logic                       row_valid,
  output logic                       row_ready,
  input  logic [ROW_W-1:0]           row_data,

  // mode and sequencing
  input  logic                       mode_bdof_en,
  input  logic                       start_grant,
  output logic                       start,
  output logic                       even_cycle,

  // to the gradient lanes
  output logic                       lane_busy,
  output logic                       lane_valid,
  output logic [3:0]                 lane_row,
  output logic [1:0]                 lane_part,
  output logic                       lane_bdof,
  output logic [LANES*SAMPLE_W-1:0]  l0_c,
  output logic [LANES*SAMPLE_W-1:0]  l0_w,
  output logic [LANES*SAMPLE_W-1:0]  l0_e,
  output logic [LANES*SAMPLE_W-1:0]  l0_n,
  output logic [LANES*SAMPLE_W-1:0]  l0_s,
  output logic [LANES*SAMPLE_W-1:0]  l1_c,
  output logic [LANES*SAMPLE_W-1:0]  l1_w,
  output logic [LANES*SAMPLE_W-1:0]  l1_e,
  output logic [LANES*SAMPLE_W-1:0]  l1_n,
  output logic [LANES*SAMPLE_W-1:0]  l1_s,

  // original rows to the SATD unit
  input  logic                       orig_read,
  output logic                       satd_valid,
  output logic [3:0]                 satd_row,
  output logic [1:0]                 satd_part,
  output logic [TAG_W-1:0]           satd_tag,
  output logic [LANES*ORIG_W-1:0]    satd_orig,

  // status and events
  output logic [1:0]                 stored,
  output logic                       candidate_event,
  output logic                       parity_event,
  output logic                       index_event,
  output logic                       tag_event
);

  localparam int PARTS     = BLOCK / LANES;
  localparam int PHASE_W   = (PARTS > 2) ? 2 : 1;
  localparam int PART_W    = (PARTS > 2) ? 2 : 1;
  localparam int WIN_W     = ROW_SAMPLES * SAMPLE_W;
  localparam int ORIG_ROW  = BLOCK * ORIG_W;
  localparam int ORIG_PART = LANES * ORIG_W;
  localparam int PARITY_GROUPS = 6;
  localparam int PARITY_SPAN   = 113;

  // row word fields
  localparam int L0_LSB     = 0;
  localparam int L1_LSB     = WIN_W;
  localparam int ORIG_LSB   = 2 * WIN_W;
  localparam int TAG_LSB    = ORIG_LSB + ORIG_ROW;
  localparam int INDEX_LSB  = TAG_LSB + TAG_W;
  localparam int BDOF_BIT   = INDEX_LSB + 5;
  localparam int PARITY_LSB = BDOF_BIT + 1;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 1'b1;
  endfunction

  function automatic logic [5:0] slot_base(input logic [1:0] slot);
    return {slot, 4'b0000} + {3'b000, slot, 1'b0};
  endfunction

  // phase counter
  logic [PHASE_W-1:0] phase_q;
  logic               last_phase;
  logic               read_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= '0;
    end else begin
      phase_q <= phase_q + 1'b1;
    end
  end

  assign even_cycle = !phase_q[0];
  assign last_phase = (phase_q == PHASE_W'(PARTS - 1));
  assign read_phase = (phase_q == PHASE_W'(1));

  // input registers
  logic             in_valid_q;
  logic [ROW_W-1:0] in_row_q;
  logic             in_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= row_valid && row_ready;
    end
  end

  // The row register is clocked only in cycles in which row_ready is high,
  // which keeps row_valid off its 684 enables.
  clock_gate u_in_gate (
    .clk    (clk),
    .enable (row_ready | rst),
    .test_en(scan_en),
    .gclk   (in_gclk)
  );

  always_ff @(posedge in_gclk) begin
    in_row_q <= row_data;
  end

  logic [WIN_W-1:0]    in_l0;
  logic [WIN_W-1:0]    in_l1;
  logic [ORIG_ROW-1:0] in_orig;
  logic [TAG_W-1:0]    in_tag;
  logic [4:0]          in_index;
  logic                in_bdof;

  assign in_l0 = in_row_q[L0_LSB +: WIN_W];
  assign in_l1 = in_row_q[L1_LSB +: WIN_W];
  assign in_orig = in_row_q[ORIG_LSB +: ORIG_ROW];
  assign in_tag = in_row_q[TAG_LSB +: TAG_W];
  assign in_index = in_row_q[INDEX_LSB +: 5];
  assign in_bdof = in_row_q[BDOF_BIT];

  // fill position, framed by count
  logic [4:0] fill_row_q;
  logic [1:0] fill_slot_q;
  logic       in_first;
  logic       in_last;
  logic       complete;

  assign in_first = (fill_row_q == 5'd0);
  assign in_last = (fill_row_q == 5'(ROWS - 1));
  assign complete = in_valid_q && in_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_row_q  <= '0;
      fill_slot_q <= '0;
    end else if (in_valid_q) begin
      fill_row_q  <= in_last ? 5'd0 : fill_row_q + 1'b1;
      fill_slot_q <= in_last ? next_slot(fill_slot_q) : fill_slot_q;
    end
  end

  // candidate context, taken from row 0
  logic [TAG_W-1:0] fill_tag_q;
  logic             fill_bdof_q;
  logic [TAG_W-1:0] slot_tag_q  [3];
  logic             slot_bdof_q [3];

  always_ff @(posedge clk) begin
    if (in_valid_q && in_first) begin
      fill_tag_q               <= in_tag;
      fill_bdof_q              <= in_bdof;
      slot_tag_q[fill_slot_q]  <= in_tag;
      slot_bdof_q[fill_slot_q] <= in_bdof && mode_bdof_en;
    end
  end

  // row checks
  logic [PARITY_GROUPS-1:0] parity_group_bad;
  logic                     parity_bad;
  logic                     index_bad;
  logic                     tag_bad;

  for (genvar g = 0; g < PARITY_GROUPS; g++) begin : g_parity
    assign parity_group_bad[g] = ^{in_row_q[g*PARITY_SPAN +: PARITY_SPAN], in_row_q[PARITY_LSB+g]};
  end

  assign parity_bad = |parity_group_bad;
  assign index_bad = (in_index != fill_row_q);
  assign tag_bad = !in_first && ({in_tag, in_bdof} != {fill_tag_q, fill_bdof_q});

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_event <= 1'b0;
      parity_event    <= 1'b0;
      index_event     <= 1'b0;
      tag_event       <= 1'b0;
    end else begin
      candidate_event <= complete;
      parity_event    <= in_valid_q && parity_bad;
      index_event     <= in_valid_q && index_bad;
      tag_event       <= in_valid_q && tag_bad;
    end
  end

  // slot accounting
  logic [1:0] occupied_q;
  logic [1:0] occupied_next;
  logic [1:0] start_slot_q;
  logic [1:0] free_slot_q;
  logic [3:0] orig_row_q;
  logic       free;

  assign free = orig_read && (orig_row_q == 4'(BLOCK - 1));
  assign occupied_next = occupied_q + 2'(complete) - 2'(free);

  always_ff @(posedge clk) begin
    if (rst) begin
      occupied_q   <= '0;
      stored       <= '0;
      start_slot_q <= '0;
      free_slot_q  <= '0;
      row_ready    <= 1'b0;
    end else begin
      occupied_q   <= occupied_next;
      stored       <= stored + 2'(complete) - 2'(start);
      start_slot_q <= start ? next_slot(start_slot_q) : start_slot_q;
      free_slot_q  <= free ? next_slot(free_slot_q) : free_slot_q;
      row_ready    <= !phase_q[0] && (occupied_next != 2'd3);
    end
  end

  // candidate sequencer
  logic       running_q;
  logic [4:0] read_row_q;
  logic [1:0] run_slot_q;
  logic       run_bdof_q;
  logic       last_slot;
  logic       read_window;

  assign last_slot = (read_row_q == 5'(ROWS - 1));
  assign start = last_phase && (stored != 2'd0) && start_grant && (!running_q || last_slot);
  assign read_window = running_q && read_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      running_q  <= 1'b0;
      read_row_q <= '0;
      run_slot_q <= '0;
    end else if (start) begin
      running_q  <= 1'b1;
      read_row_q <= '0;
      run_slot_q <= start_slot_q;
    end else if (running_q && last_phase) begin
      running_q  <= !last_slot;
      read_row_q <= read_row_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      run_bdof_q <= slot_bdof_q[start_slot_q];
    end
  end

  // window macros
  logic [5:0]       window_address;
  logic [WIN_W-1:0] read_l0;
  logic [WIN_W-1:0] read_l1;

  assign window_address = in_valid_q ? slot_base(fill_slot_q) + 6'(fill_row_q)
                                     : slot_base(run_slot_q) + 6'(read_row_q);

  sram_64x256 #(
    .WIDTH(WIN_W)
  ) u_win_l0 (
    .clk    (clk),
    .enable (in_valid_q | read_window),
    .write  (in_valid_q),
    .address(window_address),
    .wdata  (in_l0),
    .rdata  (read_l0)
  );

  sram_64x256 #(
    .WIDTH(WIN_W)
  ) u_win_l1 (
    .clk    (clk),
    .enable (in_valid_q | read_window),
    .write  (in_valid_q),
    .address(window_address),
    .wdata  (in_l1),
    .rdata  (read_l1)
  );

  // Checks start once the first reset has acted, so that a random start
  // state before it is not judged. Synthesis removes this register.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  write_in_even_cycle : assert property (@(posedge clk) disable iff (rst || !checks_armed) !in_valid_q || even_cycle);
  read_in_odd_cycle : assert property (@(posedge clk) disable iff (rst || !checks_armed) !read_window || !even_cycle);

  // original macro, rows 1 to 16 of a candidate
  logic                write_orig;
  logic [5:0]          orig_address;
  logic [ORIG_ROW-1:0] read_orig;

  assign write_orig = in_valid_q && !in_first && !in_last;
  assign orig_address = write_orig ? {fill_slot_q, 4'(fill_row_q - 1'b1)}
                                   : {free_slot_q, orig_row_q};

  sram_64x256 #(
    .WIDTH(ORIG_ROW)
  ) u_orig (
    .clk    (clk),
    .enable (write_orig | orig_read),
    .write  (write_orig),
    .address(orig_address),
    .wdata  (in_orig),
    .rdata  (read_orig)
  );

  orig_read_in_odd_cycle : assert property (@(posedge clk) disable iff (rst || !checks_armed) !orig_read || !even_cycle);

  // window read register and line buffer
  logic                      read_data_q;
  logic [4:0]                read_data_row_q;
  logic                      read_gclk;
  logic [WIN_W-1:0]          south_l0_q;
  logic [WIN_W-1:0]          south_l1_q;
  logic [WIN_W-1:0]          centre_l0_q;
  logic [WIN_W-1:0]          centre_l1_q;
  logic [BLOCK*SAMPLE_W-1:0] north_l0_q;
  logic [BLOCK*SAMPLE_W-1:0] north_l1_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_data_q     <= 1'b0;
      read_data_row_q <= '0;
    end else begin
      read_data_q     <= read_window;
      read_data_row_q <= read_row_q;
    end
  end

  clock_gate u_read_gate (
    .clk    (clk),
    .enable (read_data_q | rst),
    .test_en(scan_en),
    .gclk   (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    south_l0_q  <= read_l0;
    south_l1_q  <= read_l1;
    centre_l0_q <= south_l0_q;
    centre_l1_q <= south_l1_q;
    north_l0_q  <= centre_l0_q[SAMPLE_W +: BLOCK*SAMPLE_W];
    north_l1_q  <= centre_l1_q[SAMPLE_W +: BLOCK*SAMPLE_W];
  end

  // block row sequence, from padded row 2 on
  logic       block_row_load;
  logic       dist_valid;
  logic [3:0] dist_row;
  logic [1:0] dist_part;

  assign block_row_load = read_data_q && (read_data_row_q >= 5'd2);

  part_counter #(
    .PARTS(PARTS)
  ) u_lane_parts (
    .clk     (clk),
    .rst     (rst),
    .load    (block_row_load),
    .load_row(4'(read_data_row_q - 5'd2)),
    .valid   (dist_valid),
    .row     (dist_row),
    .part    (dist_part)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      lane_row   <= '0;
      lane_part  <= '0;
      lane_bdof  <= 1'b0;
    end else begin
      lane_valid <= dist_valid;
      lane_row   <= dist_row;
      lane_part  <= dist_part;
      lane_bdof  <= (dist_valid && dist_row == 4'd0 && dist_part == 2'd0) ? run_bdof_q : lane_bdof;
    end
  end

  assign lane_busy = dist_valid | lane_valid;

  // distribution registers, one set per gradient lane
  logic              dist_gclk;
  logic [PART_W-1:0] dist_select;

  assign dist_select = dist_part[PART_W-1:0];

  clock_gate u_dist_gate (
    .clk    (clk),
    .enable (dist_valid | rst),
    .test_en(scan_en),
    .gclk   (dist_gclk)
  );

  for (genvar i = 0; i < LANES; i++) begin : g_dist
    logic [SAMPLE_W-1:0] l0_c_q;
    logic [SAMPLE_W-1:0] l0_w_q;
    logic [SAMPLE_W-1:0] l0_e_q;
    logic [SAMPLE_W-1:0] l0_n_q;
    logic [SAMPLE_W-1:0] l0_s_q;
    logic [SAMPLE_W-1:0] l1_c_q;
    logic [SAMPLE_W-1:0] l1_w_q;
    logic [SAMPLE_W-1:0] l1_e_q;
    logic [SAMPLE_W-1:0] l1_n_q;
    logic [SAMPLE_W-1:0] l1_s_q;
    logic [10*SAMPLE_W-1:0] option [PARTS];

      // block column x = p*LANES + i sits at padded column x + 1, and the
    // north row keeps only the block columns
    for (genvar p = 0; p < PARTS; p++) begin : g_option
      localparam int X = p * LANES + i;

      assign option[p] = {
        south_l1_q[(X+1)*SAMPLE_W +: SAMPLE_W],
        north_l1_q[X*SAMPLE_W +: SAMPLE_W],
        centre_l1_q[(X+2)*SAMPLE_W +: SAMPLE_W],
        centre_l1_q[X*SAMPLE_W +: SAMPLE_W],
        centre_l1_q[(X+1)*SAMPLE_W +: SAMPLE_W],
        south_l0_q[(X+1)*SAMPLE_W +: SAMPLE_W],
        north_l0_q[X*SAMPLE_W +: SAMPLE_W],
        centre_l0_q[(X+2)*SAMPLE_W +: SAMPLE_W],
        centre_l0_q[X*SAMPLE_W +: SAMPLE_W],
        centre_l0_q[(X+1)*SAMPLE_W +: SAMPLE_W]
      };
    end

    always_ff @(posedge dist_gclk) begin
      {l1_s_q, l1_n_q, l1_e_q, l1_w_q, l1_c_q, l0_s_q, l0_n_q, l0_e_q, l0_w_q, l0_c_q} <= option[dist_select];
    end

    assign l0_c[i*SAMPLE_W +: SAMPLE_W] = l0_c_q;
    assign l0_w[i*SAMPLE_W +: SAMPLE_W] = l0_w_q;
    assign l0_e[i*SAMPLE_W +: SAMPLE_W] = l0_e_q;
    assign l0_n[i*SAMPLE_W +: SAMPLE_W] = l0_n_q;
    assign l0_s[i*SAMPLE_W +: SAMPLE_W] = l0_s_q;
    assign l1_c[i*SAMPLE_W +: SAMPLE_W] = l1_c_q;
    assign l1_w[i*SAMPLE_W +: SAMPLE_W] = l1_w_q;
    assign l1_e[i*SAMPLE_W +: SAMPLE_W] = l1_e_q;
    assign l1_n[i*SAMPLE_W +: SAMPLE_W] = l1_n_q;
    assign l1_s[i*SAMPLE_W +: SAMPLE_W] = l1_s_q;
  end

  // original row read, paced by the gradient-row buffer
  logic       orig_data_q;
  logic [3:0] orig_data_row_q;
  logic       orig_read_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      orig_row_q      <= '0;
      orig_data_q     <= 1'b0;
      orig_data_row_q <= '0;
    end else begin
      orig_row_q      <= orig_row_q + 4'(orig_read);
      orig_data_q     <= orig_read;
      orig_data_row_q <= orig_row_q;
    end
  end

  clock_gate u_orig_read_gate (
    .clk    (clk),
    .enable (orig_data_q | rst),
    .test_en(scan_en),
    .gclk   (orig_read_gclk)
  );

  logic [ORIG_ROW-1:0] orig_row_data_q;

  always_ff @(posedge orig_read_gclk) begin
    orig_row_data_q <= read_orig;
  end

  // original parts, then CORRECT_LAT stages to meet the corrected samples
  logic       orig_next_valid;
  logic [3:0] orig_next_row;
  logic [1:0] orig_next_part;

  part_counter #(
    .PARTS(PARTS)
  ) u_orig_parts (
    .clk     (clk),
    .rst     (rst),
    .load    (orig_data_q),
    .load_row(orig_data_row_q),
    .valid   (orig_next_valid),
    .row     (orig_next_row),
    .part    (orig_next_part)
  );

  logic             orig_valid_q;
  logic [3:0]       orig_row_index_q;
  logic [1:0]       orig_part_q;
  logic [TAG_W-1:0] orig_tag_q;
  logic             orig_first;

  assign orig_first = orig_next_valid && (orig_next_row == 4'd0) && (orig_next_part == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      orig_valid_q     <= 1'b0;
      orig_row_index_q <= '0;
      orig_part_q      <= '0;
      orig_tag_q       <= '0;
    end else begin
      orig_valid_q     <= orig_next_valid;
      orig_row_index_q <= orig_next_row;
      orig_part_q      <= orig_next_part;
      orig_tag_q       <= orig_first ? slot_tag_q[free_slot_q] : orig_tag_q;
    end
  end

  delay_line #(
    .WIDTH(1 + 4 + 2 + TAG_W),
    .DEPTH(CORRECT_LAT)
  ) u_satd_delay (
    .clk(clk),
    .rst(rst),
    .d  ({orig_valid_q, orig_row_index_q, orig_part_q, orig_tag_q}),
    .q  ({satd_valid, satd_row, satd_part, satd_tag})
  );

  logic orig_enable;
  logic orig_gclk;

  stage_enable #(
    .HOLD(CORRECT_LAT + 1)
  ) u_orig_enable (
    .clk   (clk),
    .rst   (rst),
    .busy  (orig_next_valid),
    .enable(orig_enable)
  );

  clock_gate u_orig_gate (
    .clk    (clk),
    .enable (orig_enable | rst),
    .test_en(scan_en),
    .gclk   (orig_gclk)
  );

  logic [ORIG_PART-1:0] orig_option [PARTS];
  logic [ORIG_PART-1:0] orig_stage_q [CORRECT_LAT + 1];

  for (genvar p = 0; p < PARTS; p++) begin : g_orig_option
    assign orig_option[p] = orig_row_data_q[p*ORIG_PART +: ORIG_PART];
  end

  always_ff @(posedge orig_gclk) begin
    orig_stage_q[0] <= orig_option[orig_next_part[PART_W-1:0]];
    for (int s = 1; s <= CORRECT_LAT; s++) begin
      orig_stage_q[s] <= orig_stage_q[s-1];
    end
  end

  assign satd_orig = orig_stage_q[CORRECT_LAT];

endmodule
