// Widths and fixed latencies shared by the units
package bdof_pkg;

  // stream fields
  localparam int SAMPLE_W    = 14;
  localparam int ROW_SAMPLES = 18;
  localparam int BLOCK       = 16;
  localparam int ROWS        = 18;
  localparam int ORIG_W      = 10;
  localparam int TAG_W       = 8;
  localparam int ROW_W       = 684;
  localparam int COST_W      = 32;
  localparam int SATD_W      = 24;

  // standard's shifts at 10 bits
  localparam int SHIFT1      = 6;
  localparam int SHIFT2      = 4;
  localparam int SHIFT3      = 1;
  localparam int SHIFT4      = 5;
  localparam int OFFSET4     = 16;
  localparam int V_LIMIT     = 15;

  // per-position terms
  localparam int GRAD_W      = 9;
  localparam int ABS_W       = 8;
  localparam int GXGY_T_W    = 9;
  localparam int DI_T_W      = 11;
  localparam int GDIFF_W     = 10;
  localparam int PSUM_W      = 15;

  // subblock sums and refinement
  localparam int GX2_W       = 14;
  localparam int GXGY_W      = 15;
  localparam int GXDI_W      = 17;
  localparam int V_W         = 5;

  // unit latencies in cycles, input register to output register
  localparam int GRAD_LAT    = 2;
  localparam int CORR_LAT    = 4;
  localparam int SOLVE_LAT   = 4;
  localparam int CORRECT_LAT = 3;
  localparam int SATD_LAT    = 9;

  // register port
  localparam int CSR_ADDR_W  = 8;
  localparam int CSR_DATA_W  = 32;
  localparam int COUNT_W     = 16;

  // test
  localparam int SCAN_CHAINS = 8;

endpackage
