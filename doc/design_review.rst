Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. Each finding below came with a
failing case. A second set of cases, found by reading the plan, is entered at
the end of the table. The covering test or run is named for each.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 30 30

 * - id
   - failing case
   - severity
   - fix, or reason for none
   - covered by
 * - DR1
   - A full-range edge at a half-pel position gives intermediate values outside 14 bits, so vx and 80 of 256 samples differ from a decoder's.
   - blocking
   - The sample is defined as the interpolator's value saturated to 0..16383; the model takes the same input, and the limit is stated.
   - model tests on saturated edges; bench run ``test=edges``; the limit is stated in the specification (Input samples) and the README
 * - DR2
   - A toggle crossing reset on one side drops a write and raises ``csr_ack`` during the core's reset, or invents an access.
   - blocking
   - Four-phase level handshake, each level reset in its own domain; a held request is served after a core reset.
   - bench runs ``test=resets`` (each reset alone and both, an access right after each reset) and ``test=access_resets`` (resets swept over the cycles of one access), which fails and is listed as open
 * - DR3
   - Gate enables are 0 during reset, so gated registers keep X or scan contents; a gated cost FIFO can stop after a long stall.
   - serious
   - Every gate enable includes the synchronized reset; the cost FIFO, output register and valid bits run on the ungated clock.
   - four-state Icarus run after reset (not yet run); bench runs ``test=resets`` and ``test=backpressure`` (long cost stop)
 * - DR4
   - A mode write in mid-candidate refines some subblock rows and averages others.
   - serious
   - Mode bits, tag and BDOF bit travel with the candidate; see DR13 for when they are sampled.
   - bench run ``test=registers`` (mode writes in mid-candidate)
 * - DR5
   - South macros under the window pair leave a 28.4 um strip for the centre lanes.
   - serious
   - South macros in facing pairs in the south-west and south-east corners; a channel between the window macros; row pins either side of the pair.
   - floorplan script and the placed density and congestion maps of run place1; its trial global route still overflows where the window macro L0 lies over the south-west pair, so the floorplan changes again (run record place1)
 * - DR6
   - One feed point a bump reads about 3.4% of static drop at 2 W/mm2.
   - serious
   - Each bump is a 16 um pad with several feed points on the straps under it; M7 carries straps.
   - signoff ``ir`` with the bump sources (not yet run)
 * - DR7
   - A hand-built trunk leaves gated branches unbalanced (84 ps on ASAP7).
   - serious
   - Gates per lane, placed with their registers; the tree is built from the port with clock wires estimated on M5; a hand trunk only if 350 ps is missed.
   - the project's skew and insertion script at every corner (not yet run)
 * - DR8
   - 830 ps of logic leaves no room for skew and clock derate between far regions.
   - minor
   - 730 ps between regions, 830 ps inside one.
   - placed timing at SS within 5% of the period
 * - DR9
   - A raw-reset bound fails against the 4.0 ns input delay in ``shift``.
   - minor
   - Both resets are held inactive by case analysis in ``shift``; the bound is a ``func`` constraint.
   - ``signoff run --early`` in both modes
 * - DR10
   - The throughput goal has no margin at eight lanes; one lost read slot gives 304.
   - minor
   - The next stored candidate starts in the slot after the last read of the previous one.
   - bench run ``test=workload`` (``FIGURE candidate_cycles``)
 * - DR11
   - The locked cell count is twice the estimate.
   - not adopted
   - The locked value is a ceiling; ``LANES`` is set at the first synthesis to come near 48,000.
   - first synthesis count in the specification
 * - DR12
   - No locked goal on insertion delay and skew.
   - not adopted
   - The command's figures leave out SRAM clock pins, so the project's own script measures them.
   - the project's skew and insertion script (not yet run)
 * - DR13
   - Candidates fully accepted but held back by a stopped cost stream are scored with a mode written after they were accepted.
   - serious
   - Mode bits are sampled when row 0 of a candidate is accepted and stored with its tag; the order is free only when the write overlaps that acceptance.
   - bench run ``test=registers`` (BDOF disabled while accepted candidates wait on a stopped cost stream)
