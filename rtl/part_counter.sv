// Steps through the parts of one block row after each row load
module part_counter
#(
  parameter int PARTS = 2
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       load,
  input  logic [3:0] load_row,
  output logic       valid,
  output logic [3:0] row,
  output logic [1:0] part
);

  logic       last_part;
  logic [1:0] next_part;

  assign last_part = (part == 2'(PARTS - 1));
  assign next_part = part + 1'b1;

  // a load in the last part continues without a gap
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= 1'b0;
      row   <= '0;
      part  <= '0;
    end else if (load) begin
      valid <= 1'b1;
      row   <= load_row;
      part  <= '0;
    end else if (valid) begin
      valid <= !last_part;
      part  <= last_part ? 2'd0 : next_part;
    end
  end

endmodule
