// Pin reset to a synchronous active-high reset in the pin's clock domain
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic rst_n_sync;

  sync_cell #(
    .STAGES(3)
  ) u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

endmodule
