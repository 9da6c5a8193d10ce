Integration notes
=================

``bdof_satd`` is handed over as one flat hard block of 257.04 by 130.68 um
with six SRAM macros inside, a core clock of 1.0 GHz and a register port on
a 200 MHz clock. This note gives what an integrator needs to place it, feed
it and time it at the encoder-core level. Ports, registers and the behaviour
at every port are in the interface description, and the floorplan and
clocking in the specification. Every figure below is from run route16, the
clean build of release 1.3 (commit 9bd3d78, run record of route16), unless
another run is named. The figures of release 1.2 are in the run record of
route14, those of release 1.1 in the run records of route10 and route11,
and those of release 1.0 in the run records of route7 and release1.

Views
-----

``make views`` builds every view from the final database, the result of the
ECO round (the flow's ``eco`` variant), into build/views/. ``SHA256SUMS``
there names the commit and the checksum of each file.

=============================  ===============================================  ====================================================
file                           content                                          checked by
=============================  ===============================================  ====================================================
``bdof_satd.gds``              layout, cells as instances, fill in every row    sign-off ``drc`` and ``lvs`` on this GDS
``bdof_satd.lef``              abstract, pins and obstructions up to M7         abstract check: outline, pins, obstructions
``bdof_satd.v``                final netlist with the scan chains               sign-off ``equiv``, ``rtl``, ``gatesim``; scan shift
``bdof_satd_scan_chains.txt``  order of the flops in each chain                 scan shift simulation
``bdof_satd.spef``             sign-off's extraction of the final layout        the extraction that sign-off times
``bdof_satd_func_ss.lib``      timing model, functional mode, SS 0.63 V 100 C   interface comparison
``bdof_satd_func_tt.lib``      timing model, functional mode, TT 0.7 V 25 C     interface comparison
``bdof_satd_func_ff.lib``      timing model, functional mode, FF 0.77 V 0 C     interface comparison
``bdof_satd_shift_*.lib``      timing models of scan shift, same three corners  interface comparison
``bdof_satd_func.sdc``         constraints of the functional mode               sign-off timing checks on this file
``bdof_satd_shift.sdc``        constraints of scan shift                        sign-off timing checks on this file
``slice_place.tcl``            the bit-slicing script                           the flow's own placement step runs it
``slice_place.rpt``            each sliced register's distance from its site    the project's final-layout check
=============================  ===============================================  ====================================================

The kit's extraction rules have one RC corner, and sign-off times every
corner with that one extraction, so one SPEF serves SS, TT and FF. Each
timing model is written in an OpenROAD session of its own corner and mode,
because with several corners loaded a fast model takes the slow corner's
clock-to-output delays. The models leave out the port drivers of the
constraints, which would otherwise be counted into every arc, and the
integrator's own drivers take their place.

The models carry VDD and VSS as supply pins (``pg_pin``) with the corner's
voltage map. ``write_timing_model`` lists them as plain inputs, and
``scripts/write_views.tcl`` writes them again. Release 1.0's models had
the plain inputs (release notes, Release 1.0).

The abstract check (``scripts/check_abstract.tcl``, run by ``make signoff``
and ``make abstract``) reads the LEF into a database of its own and compares
it with the final database. The macro's size must equal the die, each of the
818 pins must have the shapes of its block terminal (signals on M4 to M7,
supplies on M8 and M9), and every wire, via and special-net shape on M1 to
M7 must lie inside its layer's obstruction or a pin of that layer. The port
names and directions of the LEF, the netlist and the six models must agree.
It fails on a pin moved by one track, a deleted pin, a missing layer
obstruction, a wrong size and a model with a renamed pin, and it failed on
route7's models for their supply pins.

The two SDC files are written by OpenSTA from the flow's constraints after
the tree, so they read no script of ours or of the sign-off tools. Each port
budget counts from the clock arrival at one register clock pin near the
mean arrival (``-reference_pin``), the way the flow's constraints state it.
The timing exceptions lose their comments in that step; the reasons are in
the flow's constraints. ``make signoff`` runs the command's ``sdc``,
``constrained`` and ``slack`` checks on these two files as well.

Outline and pins
----------------

The die is 257.04 by 130.68 um, with the core 2.16 um inside each edge. Pins
are placed by the floorplan script, and the abstract gives their exact
places.

=================================  ======  =====  ===========================================
pins                               edge    layer  place
=================================  ======  =====  ===========================================
``row_data`` L0 and side fields,   north   M5     up to 80 um west of the window macros
``row_valid``, ``row_ready``
``row_data`` L1 and original row   north   M5     up to 80 um east of the window macros
``cost_*``                         south   M5     20 um at the middle of the edge
``clk``                            east    M6     middle of the edge
resets, ``scan_*``, ``csr_*``,     east    M4     above the east macro column, core-domain
``cfg_clk``                                       pins lowest
=================================  ======  =====  ===========================================

Signal routing stays on M1 to M7. The block's supply mesh is on M8 and M9
(1.6 um straps every 10.8 um, VDD and VSS alternating), and the chip joins it
from above.

Supply and power
----------------

The IR-drop figure assumes that the chip feeds each rail from bumps at a 50
um pitch over the block, VDD at x = 25 + 50i um and VSS at x = 50 + 50i um,
both at y = 25 + 50j um from the die's lower-left corner, each bump a 16 um
pad that lands on the M9 straps under it. Each strap under a pad takes three
feed points, at the pad's centre line and 6 um either side
(signoff/bdof_satd.bumps.toml, written by scripts/bump_sources.tcl). With
that feed the static drop is 1.9% (13.3 mV) at the workload's power. A pad
pitch or size other than this changes the figure, and a drop in the chip's
own grid adds to it.

Power on the bench's workload at TT is 78.4 mW, of which sign-off puts 32.2
mW in the six SRAMs and 16.5 mW in the clock tree. The SRAM figure rests on
the specification's 2.5 mW for each macro and on the macro's typical-only
Liberty view, so the power figure is an estimate.

Clocks
------

``clk`` (1.0 GHz) and ``cfg_clk`` (200 MHz) are asynchronous to each other
and each enters on the east edge. The block has its own clock tree from each
pin. On the extracted final layout the tree gives these arrivals at the
registers and SRAM clock pins, without derates:

=======  ======  ===========  =============  =========  =================
clock    corner  latest (ps)  earliest (ps)  skew (ps)  mean arrival (ps)
=======  ======  ===========  =============  =========  =================
clk      SS      348.9        285.3          63.6       314.3
clk      TT      280.8        225.1          55.7       247.8
clk      FF      252.9        195.0          57.9       214.8
cfg_clk  SS      68.1         64.4           3.7        63.0
cfg_clk  TT      53.3         49.4           3.9        49.0
cfg_clk  FF      45.9         41.7           4.2        42.0
=======  ======  ===========  =============  =========  =================

The six SRAM clock pins fall inside the register spread (287.5 to 317.6 ps at
SS). The specification's limits are 350 ps of insertion delay and 80 ps of
skew on ``clk`` at every corner (``scripts/check_clock_tree.sh``, both
modes), and its aim is 75 ps of skew at SS, which this tree meets with 11.4
ps to spare (specification, Clock tree); its insertion delay at SS is 1.1
ps inside the limit. The sign-off command reads the same mean arrivals,
36.3 ps of port-register skew at SS against its 50 ps limit, and 23.8 ps
of slew at the clock pins at TT. Five input registers of the row stream
(``u_row_fetch.in_row_q[667]`` to ``[669]``, ``[671]`` and ``[672]``)
reach their arrival through clock buffers that the ECO round put ahead of
their clock pins (specification, ECO round). The
tables of this section and of Interface timing are printed by
``scripts/integration_tables.py`` from the run's clock tree and interface
reports.

The neighbours that exchange the row and cost streams with the block should
be balanced to the same insertion delay as the block's mean arrival at the
same corner. The port budgets count from that mean arrival.

Port budgets
------------

Each budget is the time left outside the block, counted from the clock
arrival at a register clock pin near the mean arrival of the block's
registers. An integrator who times the block from the Liberty models with an
ideal clock at the ``clk`` pin therefore adds the mean arrival to an input
budget and subtracts it from an output budget.

======================================  =========  ================  =====================
ports                                   clock      budget each way   in scan shift
======================================  =========  ================  =====================
``row_*``                               clk        450 ps            4.0 ns
``cost_*``                              clk        500 ps            4.0 ns
``csr_*``                               cfg_clk    2.0 ns            4.0 ns
``rst_n``, ``scan_en``, ``scan_*`` 0-6  clk        500 ps            4.0 ns
``cfg_rst_n``, ``scan_*`` 7             cfg_clk    500 ps            4.0 ns
======================================  =========  ================  =====================

Inputs are driven by a ``BUFx4`` and outputs load 10 fF in both modes. The
raw resets are bounded at 1.0 ns with no hold check, since each goes only
into its own synchronizer.

Interface timing
----------------

``make interface`` (part of ``make signoff``) times each Liberty model in a
small wrapper, a netlist that ties every model pin to a top port of its name,
with the block's port constraints of that mode: clocks and uncertainties,
``BUFx4`` drivers, 10 fF loads, case analysis and the port delays. It then
compares each port's worst setup and hold slack with flat timing of the
final database, with the sign-off extraction, at the same corner
(``scripts/check_interface.sh``). Flat timing reads the flow's constraints,
whose port delays count from a register clock pin near the mean arrival.
OpenSTA takes that pin's late arrival for a max delay and its early arrival
for a min delay, so the wrapper's input delays are the budget plus that
latency and its output delays the budget minus it. The wrapper keeps the
clocks propagated, since with ideal clocks OpenSTA takes the model's internal
clock delay off every arc.

The tolerance is 41 ps at every port and check. It is the largest sum of the
sources of difference, each measured alone on route6 with the others turned
off, at SS on an input's setup check:

================================================  =========  ========  ==========  ===========
source (ps)                                       input      input     output      output
                                                  setup      hold      setup       hold
================================================  =========  ========  ==========  ===========
model arcs alone (no derates, no drivers)         0.0        0.0       3.3         24.1
input slew and pin load seen through the model    6.4        5.7       0           0
the clock port driver's load                      3.1        4.3       4.3         3.1
5% derates, on delay arcs only                    30.7       26.4      0.3         1.3
sum                                               40.2       36.4      7.9         28.5
================================================  =========  ========  ==========  ===========

The largest part comes from ``write_timing_model``, which writes nominal
arcs. At the top a derate on the block's instance reaches its
clock-to-output arcs but not its setup and hold arcs, so the models are
optimistic at the inputs by up to about 5% of the internal clock and data
delays (31 ps on an input's setup at SS). An integrator who times the block
from the models should keep that margin at the inputs, or time the block
flat with its netlist and SPEF. The model also keeps only the late
clock-to-output delay, which makes an output's hold up to 24 ps optimistic.

The comparison on run route16, worst slack in ps of each port group, and the
largest difference (model minus flat):

=====  ======  =============  =====  =========  ==========  =======  =================
mode   corner  ports          check  flat (ps)  model (ps)  largest  at
=====  ======  =============  =====  =========  ==========  =======  =================
func   SS      row stream     setup  170.33     203.71      +34.10   ``row_data[408]``
func   SS      row stream     hold   5.48       18.56       +21.94   ``row_data[640]``
func   SS      cost stream    setup  94.79      125.95      +31.16   ``cost_ready``
func   SS      cost stream    hold   65.73      86.13       +20.40   ``cost_ready``
func   SS      register port  setup  2679.27    2684.33     +8.07    ``csr_wdata[0]``
func   SS      register port  hold   45.48      52.25       +11.40   ``csr_ack``
func   SS      scan           setup  79.58      79.62       +31.42   ``scan_in[0]``
func   SS      scan           hold   6.75       20.67       +24.89   ``scan_out[3]``
func   TT      row stream     setup  294.84     321.57      +27.32   ``row_data[408]``
func   TT      row stream     hold   5.94       14.70       +15.58   ``row_data[640]``
func   TT      cost stream    setup  203.07     229.48      +26.41   ``cost_ready``
func   TT      cost stream    hold   38.95      50.72       +15.40   ``cost_valid``
func   TT      register port  setup  2733.40    2736.61     +5.76    ``csr_addr[1]``
func   TT      register port  hold   26.25      30.88       +8.37    ``csr_ack``
func   TT      scan           setup  185.97     183.54      +27.58   ``scan_in[0]``
func   TT      scan           hold   7.16       16.26       +20.13   ``scan_out[3]``
func   FF      row stream     setup  360.64     381.52      +22.80   ``row_data[408]``
func   FF      row stream     hold   4.18       11.86       +12.75   ``row_data[617]``
func   FF      cost stream    setup  261.66     284.02      +22.36   ``cost_ready``
func   FF      cost stream    hold   20.27      28.71       +13.62   ``cost_valid``
func   FF      register port  setup  2765.17    2767.43     +4.54    ``csr_wdata[0]``
func   FF      register port  hold   12.31      15.72       +6.25    ``csr_ack``
func   FF      scan           setup  230.65     244.78      +24.37   ``scan_in[0]``
func   FF      scan           hold   5.75       13.65       +16.83   ``scan_out[3]``
shift  SS      row stream     setup  5676.80    5685.06     +21.75   ``row_valid``
shift  SS      row stream     hold   41.11      60.31       +19.20   ``row_valid``
shift  SS      cost stream    setup  5592.39    5623.54     +31.15   ``cost_ready``
shift  SS      cost stream    hold   70.96      91.36       +20.40   ``cost_ready``
shift  SS      register port  setup  5679.27    5684.33     +8.07    ``csr_wdata[0]``
shift  SS      register port  hold   45.48      52.25       +11.40   ``csr_ack``
shift  SS      scan           setup  5657.35    5661.29     +7.87    ``scan_in[7]``
shift  SS      scan           hold   46.72      53.82       +15.96   ``scan_out[2]``
shift  TT      row stream     setup  5771.08    5776.44     +19.74   ``row_valid``
shift  TT      row stream     hold   28.01      39.38       +11.37   ``row_valid``
shift  TT      cost stream    setup  5705.14    5731.55     +26.41   ``cost_ready``
shift  TT      cost stream    hold   39.18      50.95       +15.40   ``cost_valid``
shift  TT      register port  setup  5733.40    5736.61     +5.76    ``csr_addr[1]``
shift  TT      register port  hold   26.25      30.88       +8.37    ``csr_ack``
shift  TT      scan           setup  5744.87    5743.85     +5.67    ``scan_in[7]``
shift  TT      scan           hold   25.86      30.71       +14.96   ``scan_out[2]``
shift  FF      row stream     setup  5821.23    5827.26     +17.62   ``row_valid``
shift  FF      row stream     hold   15.67      24.30       +8.63    ``row_valid``
shift  FF      cost stream    setup  5765.93    5788.28     +22.35   ``cost_ready``
shift  FF      cost stream    hold   18.42      26.86       +13.61   ``cost_valid``
shift  FF      register port  setup  5765.17    5767.43     +4.54    ``csr_wdata[0]``
shift  FF      register port  hold   12.31      15.72       +6.25    ``csr_ack``
shift  FF      scan           setup  5773.83    5776.12     +4.66    ``scan_in[7]``
shift  FF      scan           hold   16.03      19.57       +13.24   ``scan_out[2]``
=====  ======  =============  =====  =========  ==========  =======  =================

The raw resets are bounded by ``set_max_delay 1000 -ignore_clock_latency``
with no hold check. A timing model cannot carry that bound (it would take
the clock latency off it), so the models have no arc from ``rst_n`` and
``cfg_rst_n``. The integrator bounds each at 500 ps from its source to the
block's pin, which leaves the block's own share. Flat timing of the final database gives that bound
this slack:

=============  ======  ==========
port           corner  slack (ps)
=============  ======  ==========
``rst_n``      SS      116.0
``cfg_rst_n``  SS      380.6
``rst_n``      TT      201.7
``cfg_rst_n``  TT      411.3
``rst_n``      FF      244.0
``cfg_rst_n``  FF      426.9
=============  ======  ==========

Models of an older layout make the check fail (826 port checks more than 41
ps apart, up to 143 ps, and 36 timed on one side only), as do a missing or
truncated model, a session that runs out of time and a port whose slack has
no path behind it. The check cannot tell the models of the database before
the ECO round from the final ones, since the round moved no port group's
worst slack by more than 10 ps (route6's routed database, which is route7's
before the round, against route7's final one).

Resets and power-up
-------------------

Both resets are asynchronous at the pins and synchronized inside, three
cycles each. Each must be low for at least 8 cycles of its own clock with the
clock running. At power-up both clocks must run while both resets are low.
The core ignores register requests while ``cfg_rst_n`` is low and for three
``clk`` cycles after it rises, so the two resets may be released in either
order. The interface description gives what each reset does to the streams
and to an access that meets it.

Scan
----

There are eight chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6
shift on ``clk`` (1,551 flops each) and chain 7 on ``cfg_clk`` (122
flops), both at 100 MHz with ``scan_en`` high and both resets held high. The
chains invert, because ASAP7's scan flop has only an inverted output. The
order of each chain is in ``bdof_satd_scan_chains.txt``, and the project's
scan shift simulation flushes a pattern through every chain of the final
database.

Known limits
------------

* The result equals a decoder's only where no prediction sample of the
  candidate was saturated to the 14-bit range (specification, Input
  samples).
* The SRAM has only a typical timing view. Sign-off gives paths through it
  twice the cell derate and calls them estimates, and the power figure
  counts each macro at its stated 2.5 mW.
* The timing models carry no on-chip variation on their setup and hold
  arcs, and an output's hold uses the late clock-to-output delay (Interface
  timing). Flat timing with the netlist and SPEF has neither limit.
* In scan shift OpenSTA reaches no register behind a clock gate, since the
  gate cell has no rising arc with its test enable held at 1. Flat timing
  and the shift models therefore leave most scan ports untimed in shift, and
  the scan shift simulation of the final database stands in for them.
* Hold at the ports is read with the neighbours balanced to the block's mean
  clock arrival. A neighbour's clock that arrives later than that mean
  takes the difference off the block's input hold.
* The mutant count of sign-off stays at 25 of 30 against 26 (signoff/pending
  gives each survivor's reason).
