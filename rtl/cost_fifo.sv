// Cost FIFO of four places with reservations and a registered output.
// A candidate reserves a place when it starts, so a cost always finds room
// and the pipeline never stalls. The output register is a copy of the head:
// it drops for one cycle after each transfer while the head advances, which
// costs nothing at one cost per candidate.
module cost_fifo
  import bdof_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              reserve,
  output logic              grant,
  input  logic              push,
  input  logic [COST_W-1:0] push_data,
  output logic              cost_valid,
  input  logic              cost_ready,
  output logic [COST_W-1:0] cost_data,
  output logic              taken,
  output logic [2:0]        waiting,
  output logic              processing
);

  localparam int DEPTH = 4;

  logic [COST_W-1:0] entry_q [DEPTH];
  logic [1:0]        write_ptr_q;
  logic [1:0]        read_ptr_q;
  logic [2:0]        count_q;
  logic [2:0]        reserved_q;

  // reservations
  assign grant = (reserved_q != 3'(DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved_q <= '0;
    end else begin
      reserved_q <= reserved_q + 3'(reserve) - 3'(taken);
    end
  end

  // storage
  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_ptr_q] <= push_data;
    end
  end

  logic [1:0] read_ptr_next;
  logic [2:0] count_next;

  assign read_ptr_next = read_ptr_q + 2'(taken);
  assign count_next = count_q + 3'(push) - 3'(taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      read_ptr_q  <= '0;
      count_q     <= '0;
    end else begin
      write_ptr_q <= write_ptr_q + 2'(push);
      read_ptr_q  <= read_ptr_next;
      count_q     <= count_next;
    end
  end

  // output register
  logic              transfer;
  logic              head_is_push;
  logic              valid_next;
  logic [COST_W-1:0] head;

  assign transfer = cost_valid & cost_ready;
  assign head_is_push = (count_q == 3'(taken));
  assign head = head_is_push ? push_data : entry_q[read_ptr_next];
  assign valid_next = !transfer && !rst && (count_next != '0);

  always_ff @(posedge clk) begin
    cost_valid <= valid_next;
    cost_data  <= valid_next ? head : '0;
  end

  // The pop follows the transfer by one cycle through this register.
  always_ff @(posedge clk) begin
    if (rst) begin
      taken <= 1'b0;
    end else begin
      taken <= transfer;
    end
  end

  // status
  assign waiting = count_q;
  assign processing = (reserved_q != count_q);

  // Checks start once the first reset has acted, so that a random start
  // state before it is not judged. Synthesis removes this register.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  push_has_room : assert property (@(posedge clk) disable iff (rst || !checks_armed) !push || count_q != 3'(DEPTH));

endmodule
