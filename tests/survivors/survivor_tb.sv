// Survivor search: the top-level testbench drives the design as dut, and a
// changed copy of the design (modules prefixed mut_) takes the same inputs.
// Every output is compared at every edge of its clock, and every SRAM's pins
// in every cycle in which either copy enables the macro, once both copies
// have been through a reset of at least 8 cycles of their clock.
module survivor_tb;

  timeunit 1ns;
  timeprecision 1ps;

  bdof_satd_tb u_bench ();

  logic                   row_ready;
  logic                   cost_valid;
  logic [31:0]            cost_data;
  logic                   csr_ack;
  logic [31:0]            csr_rdata;
  logic [7:0]             scan_out;

  mut_bdof_satd u_mut (
    .clk        (u_bench.ports.clk),
    .cfg_clk    (u_bench.ports.cfg_clk),
    .rst_n      (u_bench.ports.rst_n),
    .cfg_rst_n  (u_bench.ports.cfg_rst_n),
    .row_valid  (u_bench.ports.row_valid),
    .row_ready  (row_ready),
    .row_data   (u_bench.ports.row_data),
    .cost_valid (cost_valid),
    .cost_ready (u_bench.ports.cost_ready),
    .cost_data  (cost_data),
    .csr_req    (u_bench.ports.csr_req),
    .csr_we     (u_bench.ports.csr_we),
    .csr_addr   (u_bench.ports.csr_addr),
    .csr_wdata  (u_bench.ports.csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .scan_en    (u_bench.ports.scan_en),
    .scan_in    (u_bench.ports.scan_in),
    .scan_out   (scan_out)
  );

  int unsigned core_cycles;
  int unsigned cfg_cycles;
  int unsigned ram_accesses;
  int unsigned differences;
  int          core_low_run;
  int          cfg_low_run;
  bit          core_armed;
  bit          cfg_armed;

  function automatic void differ(string what, string base, string changed);
    differences++;
    if (differences <= 5)
      $display("SEARCH DIFF at %0.3f ns (clk cycle %0d): %s is %s in the design and %s in the copy",
               $realtime, core_cycles, what, base, changed);
  endfunction

  // One SRAM's pins: enable in every cycle, and address, write enable and
  // write data whenever either copy enables the macro.
  function automatic void compare_ram(string name, logic ce_a, logic we_a, logic [5:0] addr_a, logic [255:0] wd_a,
                                      logic ce_b, logic we_b, logic [5:0] addr_b, logic [255:0] wd_b);
    if (ce_a !== ce_b)
      differ({name, " ce_in"}, $sformatf("%b", ce_a), $sformatf("%b", ce_b));
    else if (ce_a) begin
      ram_accesses++;
      if (we_a !== we_b)
        differ({name, " we_in"}, $sformatf("%b", we_a), $sformatf("%b", we_b));
      else if (addr_a !== addr_b)
        differ({name, " addr_in"}, $sformatf("%0d", addr_a), $sformatf("%0d", addr_b));
      else if (we_a && wd_a !== wd_b)
        differ({name, " wd_in"}, $sformatf("%h", wd_a), $sformatf("%h", wd_b));
    end
  endfunction

  // the same SRAM in the design and in the copy
`define COMPARE_RAM(path) \
      compare_ram(`"path`", \
                  u_bench.dut.path.u_ram.ce_in, u_bench.dut.path.u_ram.we_in, \
                  u_bench.dut.path.u_ram.addr_in, u_bench.dut.path.u_ram.wd_in, \
                  u_mut.path.u_ram.ce_in, u_mut.path.u_ram.we_in, u_mut.path.u_ram.addr_in, u_mut.path.u_ram.wd_in);

  // Sampled just before each rising clk edge, as the macros and the bench see them
  always @(posedge u_bench.ports.clk) begin
    core_low_run = u_bench.ports.rst_n ? 0 : core_low_run + 1;
    if (core_low_run >= 8)
      core_armed = 1;
    if (core_armed) begin
      core_cycles++;
      if (row_ready !== u_bench.ports.row_ready)
        differ("row_ready", $sformatf("%b", u_bench.ports.row_ready), $sformatf("%b", row_ready));
      if (cost_valid !== u_bench.ports.cost_valid)
        differ("cost_valid", $sformatf("%b", u_bench.ports.cost_valid), $sformatf("%b", cost_valid));
      if (cost_data !== u_bench.ports.cost_data)
        differ("cost_data", $sformatf("%h", u_bench.ports.cost_data), $sformatf("%h", cost_data));
      if (scan_out !== u_bench.ports.scan_out)
        differ("scan_out", $sformatf("%h", u_bench.ports.scan_out), $sformatf("%h", scan_out));
      `COMPARE_RAM(u_row_fetch.u_win_l0)
      `COMPARE_RAM(u_row_fetch.u_win_l1)
      `COMPARE_RAM(u_row_fetch.u_orig)
      `COMPARE_RAM(u_grad_rows.u_grad_h)
      `COMPARE_RAM(u_grad_rows.u_grad_v)
      `COMPARE_RAM(u_grad_rows.u_pred_sum)
    end
  end

  always @(posedge u_bench.ports.cfg_clk) begin
    cfg_low_run = u_bench.ports.cfg_rst_n ? 0 : cfg_low_run + 1;
    if (cfg_low_run >= 8)
      cfg_armed = 1;
    if (cfg_armed) begin
      cfg_cycles++;
      if (csr_ack !== u_bench.ports.csr_ack)
        differ("csr_ack", $sformatf("%b", u_bench.ports.csr_ack), $sformatf("%b", csr_ack));
      if (csr_rdata !== u_bench.ports.csr_rdata)
        differ("csr_rdata", $sformatf("%h", u_bench.ports.csr_rdata), $sformatf("%h", csr_rdata));
    end
  end

`undef COMPARE_RAM

  final begin
    if (core_cycles == 0 || cfg_cycles == 0 || ram_accesses == 0)
      $display("SEARCH FAIL nothing compared: %0d clk cycles, %0d cfg_clk cycles, %0d SRAM accesses",
               core_cycles, cfg_cycles, ram_accesses);
    else if (differences == 0)
      $display("SEARCH SAME %0d clk cycles, %0d cfg_clk cycles, %0d SRAM accesses compared",
               core_cycles, cfg_cycles, ram_accesses);
    else
      $display("SEARCH DIFF %0d differences in %0d clk cycles", differences, core_cycles);
  end

endmodule
