// One fakeram7_64x256 macro with WIDTH bits of its word in use
module sram_64x256 #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             write,
  input  logic [5:0]       address,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  logic [255:0] macro_wdata;

  // The upper bits of the macro word are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign macro_wdata = 256'(wdata);

  fakeram7_64x256 u_ram (
    .rd_out (macro_rdata),
    .addr_in(address),
    .we_in  (write),
    .wd_in  (macro_wdata),
    .clk    (clk),
    .ce_in  (enable)
  );

  assign rdata = macro_rdata[WIDTH-1:0];

endmodule
