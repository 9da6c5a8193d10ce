// Clock-gate enable of a stage group: busy, then HOLD more cycles
module stage_enable #(
  parameter int HOLD = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic busy,
  output logic enable
);

  localparam int COUNT_W = 6;

  logic [COUNT_W-1:0] count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
    end else if (busy) begin
      count_q <= COUNT_W'(HOLD);
    end else if (count_q != '0) begin
      count_q <= count_q - 1'b1;
    end
  end

  assign enable = busy | (count_q != '0);

  hold_fits_counter : assert property (@(posedge clk) HOLD > 0 && HOLD < (1 << COUNT_W));

endmodule
