// Ports of bdof_satd as seen by the bench
interface bdof_satd_ports;
  logic         clk;
  logic         cfg_clk;
  logic         rst_n;
  logic         cfg_rst_n;
  logic         row_valid;
  logic         row_ready;
  logic [683:0] row_data;
  logic         cost_valid;
  logic         cost_ready;
  logic [31:0]  cost_data;
  logic         csr_req;
  logic         csr_we;
  logic [7:0]   csr_addr;
  logic [31:0]  csr_wdata;
  logic         csr_ack;
  logic [31:0]  csr_rdata;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
endinterface
