// Unit bench: plays a cycle-by-cycle stimulus file and checks every cycle.
// Each stimulus word carries rst, stage_en and the unit's inputs. Each expected
// word starts with a check flag, then the valid output where the unit has
// one, then the data, which is compared when the valid is 1 (SATD: always).
module unit_tb;
  import bdof_pkg::*;

  parameter string UNIT = "gradient_lane";
  parameter int LANES = 8;

  localparam int DEPTH = 1 << 15;

  function automatic int input_width();
    case (UNIT)
      "gradient_lane":     return 2 + 10 * SAMPLE_W;
      "correlation_accum": return 10 + LANES * (2 * ABS_W + GXGY_T_W + 2 * DI_T_W);
      "shift_solver":      return 8 + 2 * GX2_W + GXGY_W + 2 * GXDI_W;
      "sample_correct":    return 2 + 2 * V_W + 2 * GDIFF_W + PSUM_W;
      default:             return 17 + 2 * LANES * ORIG_W;
    endcase
  endfunction

  function automatic int output_width();
    case (UNIT)
      "gradient_lane":     return 2 * ABS_W + GXGY_T_W + 2 * DI_T_W + 2 * GDIFF_W + PSUM_W;
      "correlation_accum": return 6 + 2 * GX2_W + GXGY_W + 2 * GXDI_W;
      "shift_solver":      return 5 + 2 * V_W;
      "sample_correct":    return ORIG_W;
      default:             return 1 + SATD_W + TAG_W;
    endcase
  endfunction

  localparam int IN_W = input_width();
  localparam int OUT_W = output_width();
  localparam bit HAS_VALID = (UNIT != "gradient_lane") && (UNIT != "sample_correct");

  logic              clk;
  logic [IN_W-1:0]   drive;
  logic [OUT_W-1:0]  got;
  logic [IN_W-1:0]   stimulus [DEPTH];
  logic [OUT_W:0]    expected [DEPTH];
  logic              rst;
  logic              stage_en;
  logic [IN_W-3:0]   data;

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  assign rst = drive[IN_W-1];
  assign stage_en = drive[IN_W-2];
  assign data = drive[IN_W-3:0];

  // unit under test
  if (UNIT == "gradient_lane") begin : g_dut
    gradient_lane u_dut (
      .clk(clk), .rst(rst), .stage_en(stage_en), .scan_en(1'b0),
      .l0_c(data[139:126]), .l0_w(data[125:112]), .l0_e(data[111:98]), .l0_n(data[97:84]), .l0_s(data[83:70]),
      .l1_c(data[69:56]), .l1_w(data[55:42]), .l1_e(data[41:28]), .l1_n(data[27:14]), .l1_s(data[13:0]),
      .abs_h(got[81:74]), .abs_v(got[73:66]), .gxgy(got[65:57]), .gxdi(got[56:46]), .gydi(got[45:35]),
      .gdx(got[34:25]), .gdy(got[24:15]), .psum(got[14:0])
    );
  end else if (UNIT == "correlation_accum") begin : g_dut
    localparam int B = 47 * LANES;
    correlation_accum #(.LANES(LANES)) u_dut (
      .clk(clk), .rst(rst), .stage_en(stage_en), .scan_en(1'b0),
      .in_valid(data[B+7]), .in_row(data[B+6:B+3]), .in_part(data[B+2:B+1]), .in_bdof(data[B]),
      .abs_h(data[B-1 -: 8*LANES]), .abs_v(data[B-1-8*LANES -: 8*LANES]),
      .gxgy(data[B-1-16*LANES -: 9*LANES]), .gxdi(data[B-1-25*LANES -: 11*LANES]),
      .gydi(data[11*LANES-1:0]),
      .sums_valid(got[82]), .sums_sb(got[81:78]), .sums_bdof(got[77]), .sgx2(got[76:63]), .sgy2(got[62:49]),
      .sgxgy(got[48:34]), .sgxdi(got[33:17]), .sgydi(got[16:0])
    );
  end else if (UNIT == "shift_solver") begin : g_dut
    shift_solver u_dut (
      .clk(clk), .rst(rst), .stage_en(stage_en), .scan_en(1'b0),
      .in_valid(data[82]), .in_sb(data[81:78]), .in_bdof(data[77]), .sgx2(data[76:63]), .sgy2(data[62:49]),
      .sgxgy(data[48:34]), .sgxdi(data[33:17]), .sgydi(data[16:0]),
      .out_valid(got[14]), .out_sb(got[13:10]), .vx(got[9:5]), .vy(got[4:0])
    );
  end else if (UNIT == "sample_correct") begin : g_dut
    sample_correct u_dut (
      .clk(clk), .rst(rst), .stage_en(stage_en), .scan_en(1'b0),
      .vx(data[44:40]), .vy(data[39:35]), .gdx(data[34:25]), .gdy(data[24:15]), .psum(data[14:0]),
      .sample(got)
    );
  end else begin : g_dut
    localparam int B = 10 * LANES;
    satd_unit #(.LANES(LANES)) u_dut (
      .clk(clk), .rst(rst), .stage_en(stage_en), .scan_en(1'b0),
      .in_valid(data[2*B+14]), .in_row(data[2*B+13:2*B+10]), .in_part(data[2*B+9:2*B+8]),
      .in_tag(data[2*B+7:2*B]), .refined(data[2*B-1:B]), .orig(data[B-1:0]),
      .cost_valid(got[32]), .cost_satd(got[31:8]), .cost_tag(got[7:0])
    );
  end

  // Read the files, then in each cycle check what the outputs show and drive
  // this cycle's inputs.
  int cycles;
  int checks;
  int valid_checks;
  int errors;

  initial begin
    string            folder;
    int               file;
    logic [OUT_W-1:0] want;
    logic             compare_data;

    drive = '0;
    checks = 0;
    valid_checks = 0;
    errors = 0;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "missing +vectors=FOLDER");
    end
    file = $fopen({folder, "/cycles"}, "r");
    if (file == 0 || $fscanf(file, "%d", cycles) != 1) begin
      $fatal(1, "cannot read %s/cycles", folder);
    end
    $fclose(file);
    if (cycles < 1 || cycles > DEPTH) begin
      $fatal(1, "cycle count %0d outside 1..%0d", cycles, DEPTH);
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus, 0, cycles - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, cycles - 1);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      want = expected[cycle][OUT_W-1:0];
      if (expected[cycle][OUT_W]) begin
        checks++;
        compare_data = 1'b1;
        if (HAS_VALID) begin
          if (got[OUT_W-1] !== want[OUT_W-1]) begin
            errors++;
            $display("cycle %0d: valid %b, expected %b", cycle, got[OUT_W-1], want[OUT_W-1]);
          end
          compare_data = want[OUT_W-1] || (UNIT == "satd_unit");
        end
        if (compare_data) begin
          valid_checks++;
          if (got !== want) begin
            errors++;
            if (errors < 20) begin
              $display("cycle %0d: got %h, expected %h", cycle, got, want);
            end
          end
        end
      end
      drive = stimulus[cycle];
    end

    $display("%s LANES=%0d: %0d cycles, %0d checks, %0d data checks, %0d errors", UNIT, LANES, cycles, checks,
             valid_checks, errors);
    if (errors != 0 || valid_checks == 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
