// Refinements of two subblock rows, handed to the correction lane groups.
// The solver writes vx and vy of subblock (k, j) into bank k[0], so one bank
// is filled while the other is still read. One cycle before a part reaches
// the correction lanes, each group of four lanes loads the refinement of the
// subblock that its columns fall in.
module refine_store
  import bdof_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                     clk,
  input  logic                     in_valid,
  // Only the parity of the subblock row picks a bank.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]               in_sb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [V_W-1:0]    vx,
  input  logic signed [V_W-1:0]    vy,
  input  logic                     select_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]               select_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]               select_part,
  output logic [(LANES/4)*V_W-1:0] group_vx,
  output logic [(LANES/4)*V_W-1:0] group_vy
);

  localparam int GROUPS = LANES / 4;

  // subblock store, bank by subblock row parity
  logic [V_W-1:0] store_vx_q [2][4];
  logic [V_W-1:0] store_vy_q [2][4];
  logic           in_bank;
  logic [1:0]     in_column;

  assign in_bank = in_sb[2];
  assign in_column = in_sb[1:0];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      store_vx_q[in_bank][in_column] <= vx;
      store_vy_q[in_bank][in_column] <= vy;
    end
  end

  // lane group registers
  logic select_bank;

  assign select_bank = select_row[2];

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [1:0]     column;
    logic [V_W-1:0] vx_q;
    logic [V_W-1:0] vy_q;

    assign column = 2'(select_part * 2'(GROUPS) + 2'(g));

    always_ff @(posedge clk) begin
      if (select_valid) begin
        vx_q <= store_vx_q[select_bank][column];
        vy_q <= store_vy_q[select_bank][column];
      end
    end

    assign group_vx[g*V_W +: V_W] = vx_q;
    assign group_vy[g*V_W +: V_W] = vy_q;
  end

endmodule
