BDOF refinement and SATD cost unit
==================================

``bdof_satd`` scores one bi-predicted 16x16 luma candidate of a VVC encoder.
It takes the two 14-bit predictions of the candidate with their one-sample
border, refines them by bi-directional optical flow (BDOF) exactly as H.266
defines it for 10-bit luma, and returns the SATD of the refined block against
the original block. The block is hardened flat on ASAP7 at a 1.0 GHz core
clock, with six 64x256 SRAM macros. There are no hardened partitions, so the
block has one sign-off level and its sign-off timing is its flat timing.

The port list, row word, register map and the behaviour at every port are in
the interface description. This document gives the
arithmetic, the schedule, the units, clocks and resets, and the floorplan.

Function
--------

Input samples
~~~~~~~~~~~~~

A prediction sample is the standard's intermediate prediction value, saturated
by the interpolator to 0..16383 and sent as a 14-bit unsigned number. The
standard's intermediate values span -16880..33247 and need 17 bits, but the
684-bit row word and the 256-bit macro word hold 14. The unit and the reference
model are bit-exact on the saturated input. The refined block therefore equals
a decoder's reconstruction wherever no sample of the candidate was saturated,
and may differ where one was. A full-range edge (0 next to 1023) at a half-pel
position is the usual case that saturates.

Each list (L0, L1) gives an 18x18 array ``P[r][c]`` with r, c = 0..17. Rows and
columns 1..16 are the block, and rows and columns 0 and 17 are the border.
The unit takes the border as given. The standard fills it from the nearest
integer-position samples rather than by the interpolation filter, and the
interpolator must do the same for the result to match a decoder's.

Per-position values
~~~~~~~~~~~~~~~~~~~

For each block position (x, y) with x, y = 0..15, using padded coordinates
c = x + 1 and r = y + 1, and with ``>>`` an arithmetic right shift:

=================  ==========================================================  ============
value              definition                                                  width
=================  ==========================================================  ============
gH0, gH1           ``(P[r][c+1] >> 6) - (P[r][c-1] >> 6)`` of L0 and L1        9 signed
gV0, gV1           ``(P[r+1][c] >> 6) - (P[r-1][c] >> 6)`` of L0 and L1        9 signed
tempH              ``(gH0 + gH1) >> 1``                                        9 signed
tempV              ``(gV0 + gV1) >> 1``                                        9 signed
dI                 ``(P1[r][c] >> 4) - (P0[r][c] >> 4)``                       11 signed
gdx                ``gH0 - gH1``                                               10 signed
gdy                ``gV0 - gV1``                                               10 signed
psum               ``P0[r][c] + P1[r][c]``                                     15 unsigned
=================  ==========================================================  ============

The standard writes the difference as L0 minus L1 and negates it in the two
sums below. We carry dI = L1 minus L0 instead, which gives the same sums.

Subblock sums
~~~~~~~~~~~~~

The block has 16 subblocks of 4x4, indexed by subblock row k and column j
(0..3). Each subblock sums five terms over a 6x6 window, rows 4k-1..4k+4 and
columns 4j-1..4j+4, where a window position outside the block is clamped to
the nearest block row or column. Row 0, row 15, column 0 and column 15 are
therefore counted twice by the windows at the block edge. With sign(0) = 0:

=========  =====================================  ============
sum        term at each window position           width
=========  =====================================  ============
sGx2       ``|tempH|``                            14 unsigned
sGy2       ``|tempV|``                            14 unsigned
sGxGy      ``sign(tempV) * tempH``                15 signed
sGxdI      ``sign(tempH) * dI``                   17 signed
sGydI      ``sign(tempV) * dI``                   17 signed
=========  =====================================  ============

Refinement
~~~~~~~~~~

With ``lz(s)`` the position of the leading one of s (floor of log2):

* vx = 0 if sGx2 = 0, else ``clip(-15, 15, (sGxdI << 2) >> lz(sGx2))``
* vy = 0 if sGy2 = 0, else
  ``clip(-15, 15, ((sGydI << 2) - ((vx * sGxGy) >> 1)) >> lz(sGy2))``

The standard forms ``vx * sGxGy`` from the parts of sGxGy above and below bit
12. The product of the parts is the same integer, and the unit forms it in one
multiplier. When BDOF is off for the candidate, vx and vy are zero for every
subblock, and the result is the standard's plain bi-average.

Sample correction
~~~~~~~~~~~~~~~~~

For each position, with the vx and vy of its subblock:

* ``offset = vx * gdx + vy * gdy``
* ``sample = clip(0, 1023, (psum + offset + 16) >> 5)``

SATD
~~~~

The residual is the refined sample minus the original sample (11 bits
signed). Each 4x4 subblock of residuals is transformed by the 4-point
Hadamard matrix along rows and along columns, without normalisation, and the
SATD of the candidate is the sum of the absolute values of all 256
coefficients. The unnormalised transform scales the energy of a subblock by
16, so the 16 coefficients of one subblock sum to at most 4 x 4 x 4 x 1023 =
65,472, and a candidate to at most 1,047,552. That fits in 20 bits, so the
24-bit field never saturates. The scale differs from encoders that normalise
their SATD, which mode decision must allow for.

Throughput
----------

A candidate is 18 rows. Each single-port window macro alternates a write cycle
and a read cycle, so the stream accepts at most one row every two cycles and a
candidate takes at least 36 cycles to arrive.

The processing side reads one padded row in each row slot of ``PARTS`` cycles,
where ``PARTS = 16 / LANES``. A slot handles ``LANES`` adjacent block columns
of the row in each of its cycles. At eight lanes a slot is two cycles and a
candidate 36 cycles, which equals the stream's rate. At four lanes these are
four and 72. The specification's throughput goal is the product of the mean
cycles between accepted candidates and ``LANES``, at most 288, and it has no
margin at eight lanes. The read side therefore starts the next stored
candidate in the slot right after the last read of the previous one.

Schedule
--------

A free-running phase counter in the core domain counts ``0..PARTS-1``. Every
macro is written only in even cycles (phase bit 0 clear) and read only in odd
cycles, so each single-port macro alternates write and read. A candidate
starts only at phase 0, so every row slot begins at phase 0.

Row fetch writes each accepted row into the window macros in the next even
cycle. Processing of a stored candidate starts when all 18 of its rows are in
the macros and the cost FIFO has a free place for its result, which is
reserved at the start. Once started, a candidate runs through the whole
pipeline at a fixed rate and never stalls. There is no global stall net.
Back-pressure acts only at candidate boundaries, through ``row_ready`` (no
free window slot) and the FIFO reservation.

Padded row r of the running candidate is read in row slot r (r = 0..17). The
line buffer holds the two rows read before it, so in slot r, r >= 2, block row
y = r - 2 has its rows above, centre and below. Block row y reaches the lanes
four cycles after the start of its slot (macro read, macro output, read
register and distribution register), in ``PARTS`` consecutive cycles, part p
carrying block columns ``p*LANES .. p*LANES+LANES-1``. Slots 0 and 1 send
nothing.

``row_ready`` is raised only in odd cycles, so an accepted row is written in
the even cycle that follows. The tag, the BDOF bit and ``MODE.BDOF_EN`` are
taken from the input register one cycle after row 0 is accepted.

Latencies
~~~~~~~~~

The arithmetic units have fixed latencies, kept in ``bdof_pkg``:

==============  ============================================================
constant        meaning
==============  ============================================================
GRAD_LAT        lane input register to its term and gradient-row outputs
CORR_LAT        last accepted part of the completing row to the first sums
SOLVE_LAT       solver input to vx and vy
CORRECT_LAT     correction input to the refined sample
SATD_LAT        last refined part of a candidate to its cost pulse
==============  ============================================================

The sums of subblock row k are complete once block row ``e(k) = min(4k+4,
15)`` has been added. The four subblocks of row k then leave the accumulator
on four consecutive cycles, j = 0 first, starting ``CORR_LAT`` cycles after
the accumulator took the last part of row e(k).

Each block row's gradient differences and prediction sum are written to the
gradient-row macros and read back ``CORR_DELAY`` cycles after the lanes took
the row, a multiple of ``PARTS`` chosen so that the vx and vy of every
subblock in the row are ready by then:

``CORR_DELAY >= 5*PARTS - 1 + GRAD_LAT + CORR_LAT + 3 + SOLVE_LAT + 2``

The last subblock row closes after block row 15, one row earlier than the
others, so the same delay covers it. The original rows are read from their
macro in the same cycles as the gradient rows.

Units
-----

.. list-table::
   :header-rows: 1

 * - unit
   - module
   - job
 * - row fetch
   - ``row_fetch``
   - input register, parity, index and tag checks, window slot bookkeeping, macro writes and reads, line buffer, distribution to the lanes, the candidate sequencer
 * - gradient lanes
   - ``gradient_lane``
   - per position: gradients of both lists, tempH, tempV, dI, the five correlation terms, gdx, gdy, psum (one per lane)
 * - correlation accumulators
   - ``correlation_accum``
   - five sums of each subblock over its clamped window, with the adder sets and two banks
 * - shift solver
   - ``shift_solver``
   - vx and vy by leading-one shift, one subblock a cycle
 * - gradient rows
   - ``grad_row_buffer``
   - the three gradient-row macros, written a row at a time and read back ``CORR_DELAY`` later
 * - refinement store
   - ``refine_store``
   - vx and vy of two subblock rows, one register copy per lane group
 * - sample correction
   - ``sample_correct``
   - offset, rounding and clip of one position (one per lane)
 * - SATD
   - ``satd_unit``
   - residual, 4-point Hadamard both ways, absolute sum, sum per candidate
 * - cost FIFO
   - ``cost_fifo``
   - four results, reservation count, output register
 * - register port
   - ``csr_block``
   - mode bits, status counters, the crossing between ``cfg_clk`` and ``clk``
 * - wrappers
   - ``sram_64x256``, ``clock_gate``, ``sync_cell``, ``reset_sync``
   - the macro with its simulation model, the clock gate cell, the synchronizer cell chain and the reset synchronizer

Correlation accumulators
~~~~~~~~~~~~~~~~~~~~~~~~

There are ``LANES / 4`` adder sets, two at eight lanes and one at four, shared
by the parts of a row. Each takes the terms of the positions that one
subblock column's window covers in the current part, clamped at the block
edge, plus the terms held from the previous part where the window crosses a
part boundary. The last set takes the first column of the next part straight
from the lanes, which relies on the parts of a row arriving on consecutive
cycles. A block row falls into the windows of up to two subblock rows (row 4k
belongs to k and k-1, row 4k+3 to k and k+1), so there are two banks of
accumulators, for even and odd k, each with four subblocks of five sums. The
first row of a window (rows 0, 3, 7 and 11) loads instead of adding, so there
is no separate clear.

This read, add and write loop closes in one cycle and cannot be pipelined. A
plain 17-bit add in it left too little slack before placement, so each
accumulator is kept as a 9-bit low part and a high part. The carry out of the
low part is held and added into the high part at the next update, or on the
way out to the solver.

Shift solver
~~~~~~~~~~~~

The solver finds the leading one of sGx2 and sGy2, shifts, clips, forms
``vx * sGxGy`` and solves vy, over ``SOLVE_LAT`` register stages. It takes one
subblock a cycle.

Sample correction and SATD
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each correction lane forms two 5x10-bit products, adds the prediction sum and
16, shifts right by five and clips to 0..1023. The SATD unit subtracts the
original sample and applies the horizontal transform to each group of four
samples as it arrives. Three rows of horizontal results wait in delay lines,
and the vertical transform runs when the fourth row of the subblock row
arrives, one butterfly stage a cycle. The absolute coefficients are added
into the candidate's sum, which is kept in carry-save form and resolved over
two stages at the end. The cost enters the FIFO ``SATD_LAT`` cycles after
the last part.

Mode and candidate context
~~~~~~~~~~~~~~~~~~~~~~~~~~

The candidate tag, its BDOF bit and the global BDOF enable (``MODE.BDOF_EN``)
are sampled when row 0 of the candidate is accepted, and stored with the
candidate's window slot. BDOF is applied when both bits are 1. A mode write
therefore takes effect from the first candidate whose row 0 is accepted after
the write has reached the core domain, and never changes a candidate that was
accepted before it, whether or not that candidate has started.

Clocks and resets
-----------------

Only ``clk`` (1.0 GHz) and ``cfg_clk`` (200 MHz, asynchronous to ``clk``)
exist. The register port works in ``cfg_clk``, everything else in ``clk``.

Each reset pin goes through a three-stage synchronizer in its own domain and
is then used as a synchronous reset, because no ASAP7 scan flop has an
asynchronous reset. Control registers take the synchronous reset. Datapath
registers have no reset, because the valid bits that go with them are reset.

Clock gates sit behind the ``clock_gate`` wrapper (an ICG cell with its test
enable on ``scan_en``). All 28 are in the core domain. Twenty of them serve
stage groups, each with a busy term and a hold of H cycles that covers the
group's pipeline behind its last input. Such a gate gives an edge at the end
of a cycle exactly when, in that cycle, the synchronized core reset is
asserted, ``scan_en`` is 1, or the busy term is 1 or was 1 in one of the H
cycles before with no reset since. Every gated register therefore sees the
reset, and a reset also clears the hold, so the gates close in the first
cycle after it unless a group is already busy.

================  ======  ===============================================  ============================================
gate              number  busy term                                        hold H
================  ======  ===============================================  ============================================
gradient lane     8       a part is loaded into the distribution           ``GRAD_LAT + 2`` = 4
                          registers, or sits in them
                          (``dist_valid`` or ``lane_valid``)
accumulators      1       the same as the gradient lanes                   ``GRAD_LAT + CORR_LAT + 6`` = 12
solver            1       the same as the gradient lanes                   ``GRAD_LAT + CORR_LAT + SOLVE_LAT + 8`` = 18
correction lane   8       a part is loaded into the gradient-row           ``CORRECT_LAT + 2`` = 5
                          distribution registers, or sits in them
                          (``corr_next_valid`` or ``corr_valid_q``)
SATD              1       the same as the correction lanes                 ``CORRECT_LAT + SATD_LAT + 3`` = 15
original rows     1       a part is loaded into the first original-row     ``CORRECT_LAT + 1`` = 4
                          stage (``orig_next_valid``)
================  ======  ===============================================  ============================================

The other eight gates each clock one register stage. Besides reset and
``scan_en``, they are enabled in exactly the cycles in which that stage
loads. They serve the row input register (enabled while ``row_ready`` is 1),
the window read and distribution registers, the original-row read register,
and the collect, write, read and distribution registers of the gradient rows.

A candidate holds the lane and correction busy terms at 1 for 33 consecutive
cycles (the 32 parts of block rows 0 to 15, and one more cycle), and the
original-row term for 32. An isolated candidate therefore opens each gradient
lane gate for 37 cycles, the accumulator gate for 45, the solver gate for 51,
each correction lane gate for 38, the SATD gate for 48 and the original-row
gate for 36. Between back-to-back candidates the busy terms fall for 3 cycles
(the original-row term for 4). Every hold is at least that long, so under a
sustained workload the gates stay open. Once the holds have run out, no gate
gives an edge until the next candidate or reset. The gate bench
(``tb/gates/run.sh``) checks every stage-group gate against this rule in each
cycle of its runs.

The cost FIFO, the output register, the valid bits and the sequencer run on
the ungated clock, so that a long stop of the cost stream cannot freeze them.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

``rst_n`` low clears the whole core domain: window slots, stored and running
candidates, the cost FIFO, the status counters, ``MODE`` (back to
``BDOF_EN`` = 1) and ``SCRATCH`` (to 0). ``row_ready`` and ``cost_valid`` are
0 while the core is in reset, so no row or cost is transferred. Rows are
framed by count, so the source starts again at row 0 after a core reset. A
register access on the port when a core reset comes is carried out once,
before the reset acts or after it, and acknowledged as the interface
description gives (Where requests meet).

``cfg_rst_n`` low clears only the configuration side of the register port.
``csr_ack`` and ``csr_rdata`` are 0 while it is in reset. The core keeps
running, the registers keep their values, and the core carries out no access.

Each reset must be held low for at least 8 cycles of its own clock. Three of
them fill the synchronizer, one opens the clock gates through their enable
latch, and the rest clear every register that takes the reset. The
four-phase crossing needs no longer reset, because each side drops its own
level and the other side follows.

At power-up the request level is unknown until the configuration reset has
acted, which takes up to four ``cfg_clk`` cycles (20 ns), while a core reset
of the minimum length ends after about 11 ns. The core would then see an
unknown request and could carry out a write that nobody sent. The
``cfg_rst_n`` pin therefore also has a three-stage synchronizer in ``clk``,
and the core ignores the request level while it shows the configuration side
in reset. The four-state simulation of the synthesized netlist found this
case, with ``MODE`` unknown after both resets of minimum length.

Register crossing
~~~~~~~~~~~~~~~~~

An access crosses by a four-phase level handshake. The configuration side
registers the port's inputs, raises a request level when ``csr_req`` is high
and the returning acknowledge level is low, and holds address, write data and
write enable in registers while the level is high. The core side synchronizes
the level in two stages, carries out the access once, and at the same edge
loads its read data register and raises the acknowledge level. The configuration side
synchronizes that in two stages, takes the read data, drives ``csr_ack`` high
and drops its request level at once. ``csr_ack`` stays high until ``csr_req``
falls. The core drops the acknowledge level when it sees the request fall.

A toggle scheme is not used, because a reset of one side alone would lose or
invent an access. With levels, the core carries out no access while it is in
reset. An access it carried out before its reset acted keeps the acknowledge
level up through the reset until the request level falls, so the read data
stays as loaded until the configuration side has taken it, and the access is
not repeated; a request not yet carried out is served after the reset, as the
interface description gives (Where requests meet). A configuration reset drops
the request level.

Modes
-----

========  ==============================================================
mode      clocks and settings
========  ==============================================================
func      ``clk`` at 1.0 ns, ``cfg_clk`` at 5.0 ns, ``scan_en`` = 0
shift     both clocks at 10 ns, ``scan_en`` = 1, both resets held inactive
========  ==============================================================

Scan flops are swapped in by our own script after floorplan and stitched by
location after global placement, in ``SCAN_CHAINS`` = 8 chains: chains 0 to 6
in the ``clk`` domain and chain 7 in the ``cfg_clk`` domain. No chain ends on
the first stage of a synchronizer. ASAP7's scan flop has only an inverted
output, so the chains invert. Each ``scan_in`` and ``scan_out`` port has a
buffer of its own from stitching on, placed at its pin, because the last
flop of a chain also feeds logic and the port must not share that net.

Sizing
------

The first synthesis counted the cells at both lane counts (yosys with
``read_slang``, flattened, ABC mapped for delay on the ASAP7 SS libraries):

=======  ===========  ===========  ==============================
LANES    cells        flip-flops   cell area, macros aside
=======  ===========  ===========  ==============================
8        38,482       10,713       6,409 um2
4        26,784       8,427        4,732 um2
=======  ===========  ===========  ==============================

The flow's own synthesis of the eight-lane RTL, with the stock adder map off
and ABC's speed script, gave 48,472 cells and 7,013 um2, and placement with
repair gave 50,894 cells besides the taps (run place1). Eight lanes is
therefore the nearer to the planned 48,000 placed cells, and also the only
choice that meets the throughput goal with one macro read every two cycles,
so ``LANES`` = 8.

Synthesis maps every register array to one flip-flop word per element before
Yosys's own synthesis script runs (``flow/scripts/synth_memories.tcl``).
Left to that script, the memory pass widened arrays whose ports move several
elements at once, so that ``u_corr.cur_abs_h[1][0]`` named lane 4 bit 0, and
the sign-off comparison of RTL and netlist paired the wrong registers. The
same hook keeps bits 23:22 of ``cost_satd``, the cost FIFO entries and
``cost_data`` as flip-flops. They only ever load 0, so Yosys dropped them and
tied the outputs low, while in the RTL they are registers without reset whose
value is unknown until the first cost is written. Twelve flops are the price
of a netlist with a partner for every RTL register.

Floorplan
---------

The core is sized from the synthesized netlist at 54% utilization (cells,
taps and macros over the core) and a 2:1 aspect ratio. For run place1 the
sum was 7,013 um2 of cells, 799 um2 added by the scan swap, 111 um2 of taps
and 9,337 um2 for the six macros, 17,260 um2 in all. Divided by 0.54 that is
31,963 um2, a core of 252.72 by 126.36 um on the row and site grid, and with
a margin of 2.16 um (eight rows) a die of 257.04 by 130.68 um.

Utilization after placement repair must stay within one point of the 54% at
the floorplan. Most of what repair adds is the buffer tree of ``scan_en``,
which reaches about 11,000 SE pins of scan flops and clock gates. It is held
in both modes, so only its slew counts, and repair gets no buffer larger
than x8. With the whole list it built that tree from 594 BUFx16f and
reached 55.07% (route7), and without the large sizes 54.75% (run place2).

* The window macros ``u_win_l0`` and ``u_win_l1`` sit at the middle of the
  north edge, flush with it, with their pin edges facing each other across a
  30 um channel. L0 is mirrored, because the macro has every pin on its west
  edge. The 30 um channel holds 1,046 signal pins of the pair at the M4 pitch
  with room for the read registers.
* ``u_grad_h`` and ``u_grad_v`` stand one above the other on the west edge,
  and ``u_pred_sum`` and ``u_orig`` on the east edge, each column flush with
  the south edge and 94.68 um tall. Both columns turn their pins toward the
  lanes, so their channel is the lane area itself.
* A soft blockage keeps the window channel for the macro pins, their
  registers and repair buffers.
* The row stream pins lie on the north edge in two groups of up to 80 um on
  either side of the window pair, and the cost stream in the middle of the
  south edge. ``clk`` enters at the middle of the east edge on M6, which
  passes over the east column. The register port, resets and scan pins sit
  on M4 above the east column.
* The bit-slicing script places the 1,152 gradient, 1,627 correlation and
  560 correction registers in lane and bit order before global placement and
  fixes them. The eight lane slices share the 183.6 um between the two
  columns, west to east. Gradient registers fill each slice from the top
  (below the window pair in lanes 2 to 5) and correction registers from the
  bottom, and the correlation registers sit between the lanes they read.

The first floorplan (runs place0 and place1) put the south macros in facing
pairs in the south-west and south-east corners. Each pair then reached 9 um
under the window pair, and the 32 um strip between L0 and the south-west
pair carried every east-west wire of the outer lanes, so a trial global route
overflowed there. The columns leave the whole middle of the core open from
the south edge to the window pair (run record of route1).

Power grid
----------

M1 and M2 carry the rails. M5 (0.12 um every 5.4 um) and M6 (0.288 um every
5.4 um, VDD and VSS 2.7 um apart so that every gcell row keeps free M6
tracks for the clock, see Clock tree) carry straps over the cells and over
the macros' M4 supply pins, M7
carries straps of 0.544 um every 21.6 um, and M8 and M9 form a mesh of 1.6 um
straps every 10.8 um. The vias between M6 and M7 and between M8 and M9 use a
wider cut pitch to keep their spacing rules. No signal is routed above M7.

Clock tree
----------

``clk`` enters at the middle of the east edge and the tree builder builds the
tree from the port, with the clock wires estimated on M5 and routed on M5 to
M7. It has 28 clock gates below the root, one for each lane, correction lane
and stage group, and about 740 registers on the ungated clock (cost FIFO,
output register, valid bits, sequencer and the register port's core side).
The builder puts the gates and the six SRAM clock pins on one tree and the
ungated registers on another, and its latency pass then pads the shorter
branches. The buffers are SLVT (``BUFx16f``, ``BUFx12f``, ``BUFx6f``), in
clusters of at most 12 sinks within 30 um and with a buffer every 60 um,
because LVT buffers and the default clusters gave slow slews on the upper
levels. The builder's sink clustering can leave a few registers on a leaf
whose other sinks lie far away (in route4 two input registers sat 147 um
from the rest of their leaf, and that leaf alone set the block's insertion
delay, skew and clock-pin slew). After the tree, every register more than
30 um from the median of its leaf moves to the nearest leaf of the same gate
or port, and the buffers of the changed leaves move to the middle of their
sinks (``flow/scripts/clock_leaves.tcl``, 57 registers in route5). Then the
constraints are read again, so that the port budgets count from the built
tree, and the scan chains are put in order by clock leaf before hold
repair. The project's own script measures insertion
delay (at most 350 ps) and skew (at most 80 ps, SRAM clock pins included) at
both corners in both modes.

Route5 met both limits with only 5.6 and 3.5 ps to spare at SS, so its latest
sink was read level by level on the extracted layout. Of its 344 ps, 203
ps were cell delay and 141 ps wire. One stage took 81 ps: a branch buffer of
the input registers' gate in the west drove a leaf buffer 105 um away on the
east side, across the window pair. The wire from the pin to the root (42 ps)
is set by the port's driver, and a wider rule on the upper clock nets helped
the early branches more than the late ones, so skew grew. Two changes were
kept. Before the tree, the 28 clock gates become ``ICGx2`` in SLVT (the
wrapper's ``ICGx1`` in LVT took about 29 ps at SS, the SLVT gate 11.6 ps
less). After the leaves are gathered, every clock buffer more than 60 um from
its driver moves to the nearest branch of the same root and depth within 60
um, so that each register keeps its number of stages. The tree is aimed at 330
ps of insertion delay and 75 ps of skew at SS on the extracted layout, which
leaves 20 ps and 5 ps of the limits for the rest of the flow. The estimate
after the tree read route5 28 ps high on insertion delay and 10 ps low on
skew, so a tree is judged at global route or later. Route6's routed tree
measured 333.7 ps and 73.1 ps at SS (243.0 and 70.6 ps at FF), 3.7 ps over
the aim on insertion delay.

The tree builder balances each SRAM clock pin with the registers through a
chain of delay buffers of its own. The macro asks for 50 ps of hold at every
input, and with its clock as late as the registers that drive it, hold
repair put about three buffers on each data and address pin: 3,501 of
route5's 8,400 hold buffers after the tree served SRAM inputs, 2,592 input
ports, 1,484 register paths and 529 scan hops (``scripts/hold_classes.tcl``
on route5's tree). After the chains are ordered, the last buffers of each
SRAM's delay chain are removed as long as no SRAM clock pin falls below the
earliest register clock pin (``flow/scripts/hold_sram_clock.tcl``), which
keeps the skew. The paths into and out of the macros have more than 300 ps
of setup slack, so the earlier clock costs nothing there. On route5's
placement this took the count after the tree from 8,400 to 7,255, and route6
put in 7,260 after the tree and 717 at global route (route5: 8,400 and 899).

On route7's tree the input ports take 3,157 of the 7,260. Each budget's
minimum input delay counts from the mean arrival, and even a register at the
mean is about 35 ps short at FF, from the derate between the reference pin
and the capture pin, the uncertainty and the flop's hold against about 12
ps of port buffer and wire. The input registers write the row-stream macros
with no logic between, so an earlier clock at the input registers moves the
need to the macro write data. Moving their clock gate one level up the tree
saved 6.2% of the hold buffers but left 1.5 ps of setup at global route and
79.4 ps of estimated skew at FF, and was not kept (runs cts1 and cts2).

Route8's routed tree missed the skew limit, 89.1 ps at SS, between the
row-fetch distribution registers (323.7 ps) and the ``u_win_l1`` SRAM pin
(234.6 ps); over the registers alone it was 85.4 ps. The 320 registers below
``u_grad_rows.u_write_gate`` were the earliest (238 to 246 ps): the builder
hung that gate three buffers below the port with no delay buffer ahead of
it, while its clone had two (as had lane 6's gate, the one other path read),
and lanes 6 and 7 came next at 258 ps. After the leaves are gathered, every
clock gate whose earliest register lies more than 25 ps, a third of the
aimed skew, below the median register at the estimate now gets a delay
buffer ahead of its clock pin, and another while its earliest register stays
12.5 ps below the median, unless its latest register would come within 12.5
ps of the block's latest (``flow/scripts/gate_balance.tcl``). On the
placement of route8 and route9 that is one buffer each ahead of the write
gate and the lane 6 and 7 gates, about 18 ps each at the estimate; the input
registers' gate, whose registers span 54 ps, is left as it is. Extraction
had put route8's SRAM pins 43 to 57 ps below the estimate at which the SRAM
chains were cut and its registers 27 to 30 ps below theirs, so the chains
now stop 15 ps above the earliest register (``HOLD_SRAM_GUARD_PS``). The
estimate after the tree then reads 62.6 ps of register skew (route8: 80.4
ps), and hold repair after the tree put in 7,449 buffers (route8: 6,597),
3,251 of them at SRAM inputs (route8: 2,319). Route9's final database
measured 326.8 ps and 76.6 ps at SS, 268.4 and 75.7 ps at TT and 240.1 and
76.9 ps at FF, within both limits at every corner but 1.6 ps over the aimed
skew at SS: the write gate's buffer added 11 ps after extraction against
18.6 ps at the estimate, so its registers (250.1 ps) are still the earliest
sinks, and the SRAM pins lie between 267.2 and 284.7 ps. The late end is
route8's row-fetch distribution net (326.8 ps), which the estimate does not
show (run record of route9). Route10, built from the same placed and
tree-stage databases, measured 327.6 ps and 77.5 ps at SS, 269.1 and 76.4 ps
at TT and 240.7 and 77.5 ps at FF, 2.5 ps over the aimed skew at SS, with
both ends where route9 had them (run record of route10). Route11, the clean
build of release 1.1, wrote route10's final database bit for bit. Its late
end, the row-fetch distribution gate's level-2 net, took 58.7 ps of wire
at SS after extraction against 34.7 ps at the estimate, and 47 of its 113.5
um lay on M4, below the clock layers M5 to M7. The stage's first global
route keeps that net on M5 and M6; its repairs then route the nets they
touch again, incrementally, and that route gave the net the signal layers
(77.5 um of M4 guides). The global route stage now ends with a full global
route of the repaired database (``flow/scripts/post_global_route.tcl``),
whose guides the detailed router follows: on route10's tree-stage database
it left that net 6.8 um of M4 guides, its pin stubs, with no overflow
(run record of route11).

Six other level nets (two of the gradient rows' read clock, two of the
correction lanes', one of the SATD stage's and the ungated clock's first
leaf net) kept 34 to 63 um of M4 guides in that full route. The global
router's layer assignment moves a clock net below its layer range for the
rest of the net as soon as one of its edges finds no free track on the
range's only horizontal layer, M6, and the net then takes M4, which needs
fewer vias from the pins. With the VDD and VSS straps of M6 side by side,
nine of the 229 gcell rows had no free M6 track and eight had one. The M6
straps now alternate every 2.7 um, which leaves every row two free tracks
at least. On route11's tree-stage database with the grid rebuilt so, the
global route stage (4 threads) left one such level net with M4 guides,
55.9 um on a correction-lane net, and used 749 hold buffers against 1,045
in the same stage at 8 threads on the old grid. Route12 is the first full
run with both changes (run record of route12).

In route12 the late end moved to the ungated register tree. The builder had
put a chain of eight delay buffers between the port and that tree's root,
and its 753 registers spanned 292.7 to 344.5 ps extracted at SS, where no
gated subtree ended later than 326.6 ps; with the input row registers'
earliest at 266.8 ps that set 344.5 ps of insertion delay (5.5 ps inside
the limit) and 77.7 ps of skew. After the leaves are gathered and before
the gates are balanced, the last buffer of a delay chain is now bypassed,
one at a time, while that lowers the register skew at the estimate by 2 ps
or more (``flow/scripts/chain_trim.tcl``); chains above an SRAM clock pin
stay for ``hold_sram_clock.tcl``. On route12's placement that bypasses one
buffer ahead of the register tree (17.7 ps at the estimate): the tree
stage's register skew at the estimate falls from 80.1 to 64.0 ps with the
slow corner's derates (76.3 to 60.9 ps without them), the gate balance
then needs one delay buffer instead of two, and hold repair puts in 6,539
buffers after the tree and 977 at global route, against route12's 6,437
and 474, with no setup miss at either stage (4 threads). Route13, the
first full run with it, measured 65.0 ps of skew and 332.6 ps of
insertion delay at SS on the extraction before its ECO round (run record
of route13). Route14, the build of release 1.2, measured 331.7 ps and 68.2 ps at SS
on its final database, 263.0 and 54.8 ps at TT and 233.1 and 52.9 ps at
FF, inside the aimed skew at SS by 6.8 ps (run record of route14).
Route16, the build of release 1.3, on a new placement, measured 348.9 ps
and 63.6 ps at SS, 280.8 and 55.7 ps at TT and 252.9 and 57.9 ps at FF:
the skew aim is met, but the insertion delay at SS is 18.9 ps over the
aim and 1.1 ps inside the limit, with ``g_lane[2].u_lane.psum[11]`` the
latest sink (run record of route16); that late end was not traced.

The builder also hangs a few registers straight on a branch, a net that
drives clock buffers: in route13 four registers of the ungated tree sat on
level-3 nets with six to eight ``BUFx16f`` loads each, and one of them, the
core reset synchronizer's second stage at the far end of its branch, read
75.4 ps of clock pin slew at TT, over the 60 ps limit, so sign-off failed
``clocks``. The global router takes a clock net with a register pin for a
leaf and routes it on the signal layers, so those branches lay on M2 to M4
and their leaf buffers read 69 to 92 ps. Such a register now moves to the
nearest leaf of the same root within 30 um, however near its own median, a
branch is never a target, and the branch buffer stays where the builder put
it (``flow/scripts/clock_leaves.tcl``). On route13's placement three of the
four move and one, ``u_row_fetch.parity_event`` (34.2 ps at TT in route13),
has no leaf within 30 um and stays; the stage's register skew at the
estimate reads 63.0 ps and hold repair puts in 6,535 buffers (tree stage at
4 threads), and at global route the three branches that lost their register
have guides on M5 and M6. Run route14, the first full run with the step, on
the same placement, moved the same three; the old failing pin read 11.0 ps
at TT before the ECO round, ``u_row_fetch.parity_event`` 35.5 ps, and
sign-off passed ``clocks`` with 48.1 ps at most.

The SRAM clock pins were first taken off the macro tree and each hung on the
nearest leaf of the register tree, as planned. Those leaves lay 43 to 89 um
from the macros, so the SRAMs became the latest sinks and hold repair ran
out of buffers. Left on the builder's tree, the SRAM pins fall inside the
spread of the registers (run record of route2).

Timing budget
-------------

At SS and 1.0 ns, 30 ps go to setup uncertainty, about 45 ps to the 5%
derate on a near-full path and about 90 ps to the flip-flop's
clock-to-output and setup, which leaves about 830 ps of logic and wire
inside one region. Between far regions, up to 80 ps of skew and the derate
on the uncommon clock path take another 100 ps, which leaves about 730 ps.
An SRAM read takes 240 ps with the 10% derate of its typical-only view, so
read data goes straight into a register at the macro and again into a
distribution register for each half of the width.

ECO round
---------

The flow's last repair works on the global router's estimate, and the
extracted layout comes out a little different: in route3 22 signal pins
ended over the 320 ps slew limit at SS, and 17 hold endpoints short by up to
15 ps at FF. The final database is therefore the result of one ECO round on
the routed one (``make eco``). The sign-off command extracts the routed
database, and ``scripts/eco.sh`` reads that SPEF for both corners, repairs
slew with a 5% margin, hold with a 10 ps margin and setup with a 15 ps
margin, setup by resizing and threshold swaps alone, and places only the
new and resized cells. It also buffers any scan output whose net feeds logic,
which the stitching step already prevents, so on a clean run it reports
none. The flow's final report and GDS steps then write the ``eco`` variant.
The sign-off configuration reads that variant, and ``-D variant=base``
judges the database before the round.

Every signal net is routed again from its global-route guide, while the
clock nets keep their wires. Route6's rounds routed only the nets whose pins
had changed and those of the cells beside new ones, and each stopped in the
router's third pass with DRT-1231 (a pin without access point) at
``u_row_fetch.in_row_q[240]/SE``, a scan enable pin that no change had
touched and no new cell came within 11 um of. The router walks the whole
block in each pass either way, about 20 minutes a pass at 12 threads, so a
full detailed route from the guides costs little more. Since every signal
wire is drawn anew, short paths move by a few ps, and the hold margin is 10
ps rather than 5 (139 endpoints on route6's database, against 19). Every
stage, the round and the sign-off runs use the Makefile's one thread count
(``NUM_CORES`` = 12), because the router's result depends on it.

Setup is repaired to a 15 ps margin on the same extraction. Route13's
routed database read +4.5 ps at SS before the round (``u_corr.row_close``
to ``u_corr.sgy2[12]``), which a repair without a margin left alone; the
reroute then gave +10.6 ps at sign-off. On that database a copy of the
round stopped after its repairs takes the path to +21.3 ps with one
threshold voltage swap and no new cell. In route14, the first full run
with the margin, the routed database already read +28.1 ps, the repair had
nothing to do, and sign-off read +32.8 ps; the margin has therefore not
yet been seen acting in a full run.

The round's ``repair_design`` sizes and buffers by an estimate, and on the
routed database it has none, so it cannot act on a slew that only the
extraction shows. In route9 the scan enable of the tree builder's clone of
the write gate's clock gate, 130 um from the rest of its net, read 221 ps at
the placement estimate and 411 ps extracted (route8: 236 ps on the same
placement), and sign-off failed ``electrical`` on it. Before its repairs the
round now puts one buffer on each net with a pin over its slew limit on the
extraction, halfway between the driver and the middle of the pins over the
limit (of all its loads when only the driver's output is over), and moves
to it the loads of that net that lie nearer to it than to the driver
(``flow/scripts/eco_slew.tcl``). In route10 that was one BUFx6f, after
which the pin read 58 ps extracted at SS and every slew item of sign-off
passed (worst 263 ps at SS; run record of route10). Route12 had 15 pins over
the limit on three nets; the step then buffered one pin at a time, and its
13 buffers formed a chain on one net. The round also began its incremental
global route only after that step, so five of the chain's nets, which no
later repair touched, got no guide, the detailed router left them open, and
the round stopped at its routing check (run record of route12). The
incremental route now begins before any edit of the round, and on route12's
database every net then has a guide; the step puts in three buffers there.
Probes on route9's and route11's routed databases that took up only the
changed nets' wires met DRT-1231 again at pins that no change touched, with
the memory of a full route (run records of route10 and route12), so the
round still routes every signal net.

A register that the tree stage leaves on a branch sees the branch's early
edge. In route16 ``u_row_fetch.in_row_q[671]`` stayed so, with no leaf of
its gate within 30 um, and sign-off failed ``clocks`` on port skew: 65.5 ps
before the mean at SS and 52.3 ps at TT, against 5% of the period. Before
its repairs the round therefore takes every register on a port path (one
that an input reaches, or that reaches an output, through logic cells
alone; clock, reset and scan control ports aside), compares its late clock
arrival at SS on the extraction with the mean of all the registers of its
clock, and gives each one more than 40 ps early BUFx2 cells in series
ahead of its clock pin, one at a time, until it lies within 15 ps of the
mean (``flow/scripts/eco_port_skew.tcl``). A register more than 40 ps late
is reported, since a delay cannot help it. The clock nets whose pins
changed are routed again with the signal nets; every other clock net keeps
its wires. On route16's routed database the step put 12 buffers on five
registers (four on ``in_row_q[671]``, two on each of four neighbours 46 to
47 ps early), and the late arrivals at SS then spanned 299.7 to 365.1 ps
instead of 268.8 to 365.1 ps. Sign-off then passed ``clocks`` with 36.3
ps of port skew at SS, and the clock tree read 63.6 ps of skew at SS
against 92.8 ps before (run record of route16). The step moves the
register's arrival, not its place in the tree: a hold path into it loses
what the clock gains, and route16's worst hold endpoint, +4.2 ps at FF,
is ``in_row_q[671]``'s input.

Verification
------------

The Python reference model (model/) is bit-exact to the arithmetic above and
checked by hand-worked cases. The self-checking testbench (tb/) is written
from the interface description and this specification, carries its own
reference in SystemVerilog, and compares it once against the model's vector
files. Its workload run prints ``FIGURE candidate_cycles`` and ``FIGURE
lanes``, whose product the specification holds to at most 288. Unit benches
(tb/unit/) compare each arithmetic unit with the model.

RTL freeze
----------

The RTL is frozen from commit a1e4ee4, which added the power-up request fix
(design review DR15) and the reset of the SATD total. Later RTL changes need
a reason from a report, a review or a failing test. At 54% utilization the
outline is a die of 257.04 by 130.68 um (33,590 um2) around a core of 252.72
by 126.36 um (31,934 um2).
