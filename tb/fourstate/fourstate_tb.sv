// Four-state reset check of the gate-level netlist in Icarus
`timescale 1ns / 1ps

module fourstate_tb;
  localparam int ROW_W = 684;
  localparam int ROWS = 18;
  localparam int SAMPLE_W = 14;
  localparam int ROW_SAMPLES = 18;
  localparam int ORIG_W = 10;
  localparam int ORIG_SAMPLES = 16;
  localparam int L1_LSB = 252;
  localparam int ORIG_LSB = 504;
  localparam int PARITY_GROUPS = 6;
  localparam int PARITY_SPAN = 113;

  // Both resets are held for the 8-cycle minimum plus 4, unless a plusarg
  // (+core_reset_cycles, +cfg_reset_cycles) says otherwise. Outputs are
  // checked from cycle 8 of each reset on, because by then the synchronizer,
  // the gate enable latches and every register that takes the reset have been
  // cleared.
  localparam int MIN_RESET_CYCLES = 8;
  localparam int CLEARED_CYCLE = 8;
  localparam int SYNC_STAGES = 3;
  localparam int IDLE_CYCLES = 400;
  localparam int TAIL_CYCLES = 100;
  localparam int ROW_TIMEOUT = 200;
  localparam int COST_TIMEOUT = 400;
  localparam int ACK_TIMEOUT = 40;

  localparam logic [31:0] ID_VALUE = 32'hBD0F_0008;
  localparam logic [31:0] MODE_RESET = 32'h0000_0001;
  localparam logic [7:0] TAG = 8'hA5;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic             row_valid = 1'b0;
  logic [ROW_W-1:0] row_data = '0;
  logic             cost_ready = 1'b1;
  logic             csr_req = 1'b0;
  logic             csr_we = 1'b0;
  logic [7:0]       csr_addr = '0;
  logic [31:0]      csr_wdata = '0;

  wire              row_ready;
  wire              cost_valid;
  wire  [31:0]      cost_data;
  wire              csr_ack;
  wire  [31:0]      csr_rdata;
  wire  [7:0]       scan_out;

  bdof_satd dut (
    .clk       (clk),
    .row_valid (row_valid),
    .row_ready (row_ready),
    .row_data  (row_data),
    .cost_valid(cost_valid),
    .cost_ready(cost_ready),
    .cost_data (cost_data),
    .csr_req   (csr_req),
    .csr_we    (csr_we),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .scan_en   (1'b0),
    .scan_in   (8'h00),
    .scan_out  (scan_out)
  );

  // clocks, cfg_clk offset so that no edges meet
  always #0.5 clk = ~clk;

  initial begin
    #0.2;
    forever #2.5 cfg_clk = ~cfg_clk;
  end

  // Cycle n is the time after rising edge n of its clock, edge 1 being the
  // first. A reset pin rises after the edge that ends its reset length, and
  // the domain leaves reset three edges later.
  int core_reset_cycles = MIN_RESET_CYCLES + 4;
  int cfg_reset_cycles = MIN_RESET_CYCLES + 4;
  int core_cycle = 0;
  int cfg_cycle = 0;

  always @(posedge clk) core_cycle = core_cycle + 1;
  always @(posedge cfg_clk) cfg_cycle = cfg_cycle + 1;

  function automatic bit in_core_reset();
    return core_cycle <= core_reset_cycles + SYNC_STAGES;
  endfunction

  function automatic bit in_cfg_reset();
    return cfg_cycle <= cfg_reset_cycles + SYNC_STAGES;
  endfunction

  // Output checks
  // Outputs are sampled at the falling edge, half a cycle after they change,
  // which is the value a receiver takes at the next rising edge. Each check
  // prints its first fault, and the rest are only counted.
  int errors = 0;
  string reported [$];

  task automatic fault(input string name, input string domain, input int cycle, input string text);
    bit seen;
    seen = 1'b0;
    for (int i = 0; i < reported.size(); i++) begin
      if (reported[i] == name) begin
        seen = 1'b1;
      end
    end
    if (!seen) begin
      reported.push_back(name);
      $display("%s cycle %0d: %s %s", domain, cycle, name, text);
    end
    errors = errors + 1;
  endtask

  task automatic check_known(input string name, input string domain, input int cycle, input logic [31:0] value, input int width);
    logic [31:0] mask;
    mask = (width == 32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 1);
    if (^(value & mask) === 1'bx) begin
      fault({name, " unknown"}, domain, cycle, $sformatf("is %b", value & mask));
    end
  endtask

  task automatic check_zero(input string name, input string domain, input int cycle, input logic [31:0] value);
    if (value !== 32'd0) begin
      fault({name, " in reset"}, domain, cycle, $sformatf("is %h, must be 0 while the domain is in reset", value));
    end
  endtask

  always @(negedge clk) begin
    if (core_cycle >= CLEARED_CYCLE) begin
      check_known("row_ready", "clk", core_cycle, 32'(row_ready), 1);
      check_known("cost_valid", "clk", core_cycle, 32'(cost_valid), 1);
      check_known("cost_data", "clk", core_cycle, cost_data, 32);
      if (in_core_reset()) begin
        check_zero("row_ready", "clk", core_cycle, 32'(row_ready));
        check_zero("cost_valid", "clk", core_cycle, 32'(cost_valid));
        check_zero("cost_data", "clk", core_cycle, cost_data);
      end
    end
  end

  always @(negedge cfg_clk) begin
    if (cfg_cycle >= CLEARED_CYCLE) begin
      check_known("csr_ack", "cfg_clk", cfg_cycle, 32'(csr_ack), 1);
      check_known("csr_rdata", "cfg_clk", cfg_cycle, csr_rdata, 32);
      if (in_cfg_reset()) begin
        check_zero("csr_ack", "cfg_clk", cfg_cycle, 32'(csr_ack));
        check_zero("csr_rdata", "cfg_clk", cfg_cycle, csr_rdata);
      end
    end
  end

  // Candidate rows
  // Random samples with a correct index, tag and parity in every row, and
  // BDOF on, so the solver and correction paths carry data.
  function automatic logic [ROW_W-1:0] make_row(input int row);
    logic [ROW_W-1:0] word;
    word = '0;
    for (int sample = 0; sample < ROW_SAMPLES; sample++) begin
      word[SAMPLE_W*sample +: SAMPLE_W] = SAMPLE_W'($urandom);
      word[L1_LSB + SAMPLE_W*sample +: SAMPLE_W] = SAMPLE_W'($urandom);
    end
    if (row >= 1 && row <= ORIG_SAMPLES) begin
      for (int sample = 0; sample < ORIG_SAMPLES; sample++) begin
        word[ORIG_LSB + ORIG_W*sample +: ORIG_W] = ORIG_W'($urandom);
      end
    end
    word[671:664] = TAG;
    word[676:672] = 5'(row);
    word[677] = 1'b1;
    for (int group = 0; group < PARITY_GROUPS; group++) begin
      word[678 + group] = ^word[PARITY_SPAN*group +: PARITY_SPAN];
    end
    return word;
  endfunction

  // Steps run at falling edges, so row_ready seen there is the value at the
  // next rising edge, where a valid row is taken.
  task automatic push_candidate();
    int row;
    int waited;
    bit taken;
    row = 0;
    waited = 0;
    while (row < ROWS) begin
      row_valid <= 1'b1;
      row_data <= make_row(row);
      taken = (row_ready === 1'b1);
      @(negedge clk);
      waited = waited + 1;
      if (taken) begin
        row = row + 1;
        waited = 0;
      end else if (waited == ROW_TIMEOUT) begin
        fault("row stream", "clk", core_cycle, $sformatf("took no row %0d in %0d cycles", row, ROW_TIMEOUT));
        break;
      end
    end
    row_valid <= 1'b0;
    row_data <= '0;
  endtask

  task automatic wait_cost();
    int waited;
    waited = 0;
    while (cost_valid !== 1'b1 && waited < COST_TIMEOUT) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (cost_valid !== 1'b1) begin
      fault("cost stream", "clk", core_cycle, $sformatf("gave no cost in %0d cycles after the last row", COST_TIMEOUT));
    end else begin
      $display("clk cycle %0d: cost %h, %0d cycles after the last row", core_cycle, cost_data, waited);
      check_known("cost_data at the cost", "clk", core_cycle, cost_data, 32);
      if (cost_data[31:24] !== TAG) begin
        fault("cost tag", "clk", core_cycle, $sformatf("is %h, the candidate's tag is %h", cost_data[31:24], TAG));
      end
    end
  endtask

  task automatic read_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    int waited;
    @(negedge cfg_clk);
    csr_addr <= address;
    csr_we <= 1'b0;
    csr_req <= 1'b1;
    waited = 0;
    while (csr_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      waited = waited + 1;
    end
    if (csr_ack !== 1'b1) begin
      fault({"csr_ack rise for ", name}, "cfg_clk", cfg_cycle, $sformatf("did not rise in %0d cycles", ACK_TIMEOUT));
    end else begin
      $display("cfg_clk cycle %0d: %s read %h", cfg_cycle, name, csr_rdata);
      check_known({"csr_rdata of ", name}, "cfg_clk", cfg_cycle, csr_rdata, 32);
      if (csr_rdata !== expected) begin
        fault({name, " value"}, "cfg_clk", cfg_cycle, $sformatf("is %h, must be %h", csr_rdata, expected));
      end
    end

    csr_req <= 1'b0;
    waited = 0;
    @(negedge cfg_clk);
    while (csr_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge cfg_clk);
      waited = waited + 1;
    end
    if (csr_ack !== 1'b0) begin
      fault({"csr_ack fall for ", name}, "cfg_clk", cfg_cycle, $sformatf("did not fall in %0d cycles", ACK_TIMEOUT));
    end
  endtask

  // Sequence
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("cfg_reset_cycles=%d", cfg_reset_cycles));
    if (core_reset_cycles < MIN_RESET_CYCLES || cfg_reset_cycles < MIN_RESET_CYCLES) begin
      $display("FOURSTATE FAIL: resets of %0d and %0d cycles are below the minimum of %0d",
               core_reset_cycles, cfg_reset_cycles, MIN_RESET_CYCLES);
      $finish;
    end
    $display("rst_n low for clk cycles 1 to %0d, cfg_rst_n low for cfg_clk cycles 1 to %0d",
             core_reset_cycles, cfg_reset_cycles);

    fork
      begin
        wait (core_cycle == core_reset_cycles);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        wait (cfg_cycle == cfg_reset_cycles);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join

    wait (!in_cfg_reset() && core_cycle >= core_reset_cycles + SYNC_STAGES + IDLE_CYCLES);
    @(negedge clk);
    $display("clk cycle %0d: idle after reset, %0d errors", core_cycle, errors);

    read_register(8'h00, ID_VALUE, "ID");
    read_register(8'h01, MODE_RESET, "MODE");
    @(negedge clk);
    push_candidate();
    wait_cost();

    // the candidate was counted, with no row fault
    read_register(8'h03, 32'd1, "CANDIDATES");
    read_register(8'h05, 32'd0, "PARITY_ERRORS");
    read_register(8'h06, 32'd0, "ROW_INDEX_ERRORS");
    read_register(8'h07, 32'd0, "TAG_ERRORS");
    repeat (TAIL_CYCLES) @(negedge clk);

    if (errors == 0) begin
      $display("FOURSTATE PASS: no unknown output from clk cycle %0d and cfg_clk cycle %0d to clk cycle %0d, cost and register reads known",
               CLEARED_CYCLE, CLEARED_CYCLE, core_cycle);
    end else begin
      $display("FOURSTATE FAIL: %0d faults in %0d checks, the first of each listed above", errors, reported.size());
    end
    $finish;
  end

endmodule
