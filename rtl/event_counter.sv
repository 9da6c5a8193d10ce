// Wrapping status counter; a clear wins over an event in the same cycle
module event_counter
  import bdof_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               clear,
  input  logic               event_in,
  output logic [COUNT_W-1:0] count
);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      count <= '0;
    end else if (event_in) begin
      count <= count + 1'b1;
    end
  end

endmodule
