Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. Each finding below came with a
failing case. A second set of cases, found by reading the plan, is entered at
the end of the table. The covering test or run is named for each.

======  ==========================================  ==========  ================================================  ==============================================
id      failing case                                severity    fix, or reason for none                           covered by
======  ==========================================  ==========  ================================================  ==============================================
DR1     A full-range edge at a half-pel position    blocking    The sample is defined as the interpolator's       model tests on saturated edges; bench run
        gives intermediate values outside 14 bits,              value saturated to 0..16383; the model takes      ``test=edges``; the limit is stated in the
        so vx and 80 of 256 samples differ from a               the same input, and the limit is stated.          specification (Input samples) and the README
        decoder's.
DR2     A toggle crossing reset on one side drops   blocking    Four-phase level handshake, each level reset in   bench run ``test=resets`` (each reset alone and
        a write and raises ``csr_ack`` during the               its own domain; a held request is served after    both, swept over the cycles of one access, and
        core's reset, or invents an access.                     a core reset.                                     an access right after each reset)
DR3     Gate enables are 0 during reset, so gated   serious     Every gate enable includes the synchronized       four-state Icarus run after reset (milestone
        registers keep X or scan contents; a gated              reset; the cost FIFO, output register and valid   2); bench runs ``test=resets`` and
        cost FIFO can stop after a long stall.                  bits run on the ungated clock.                    ``test=backpressure`` (long cost stop)
DR4     A mode write in mid-candidate refines some  serious     Mode bits, tag and BDOF bit travel with the       bench run ``test=registers`` (mode writes in
        subblock rows and averages others.                      candidate; see DR13 for when they are sampled.    mid-candidate)
DR5     South macros under the window pair leave a  serious     South macros in facing pairs in the south-west    floorplan script and the placed density and
        28.4 um strip for the centre lanes.                     and south-east corners; a channel between the     congestion maps in runs/
                                                                window macros; row pins either side of the pair.
DR6     One feed point a bump reads about 3.4% of   serious     Each bump is a 16 um pad with several feed        signoff ``ir`` with the bump sources (milestone
        static drop at 2 W/mm2.                                 points on the straps under it; M7 carries         2)
                                                                straps.
DR7     A hand-built trunk leaves gated branches    serious     Gates per lane, placed with their registers; the  the project's skew and insertion script at every
        unbalanced (84 ps on ASAP7).                            tree is built from the port with clock wires      corner (milestone 2)
                                                                estimated on M5; a hand trunk only if 350 ps is
                                                                missed.
DR8     830 ps of logic leaves no room for skew     minor       730 ps between regions, 830 ps inside one.        placed timing at SS within 5% of the period
        and clock derate between far regions.
DR9     A raw-reset bound fails against the 4.0 ns  minor       Both resets are held inactive by case analysis    ``signoff run --early`` in both modes
        input delay in ``shift``.                               in ``shift``; the bound is a ``func`` constraint.
DR10    The throughput goal has no margin at eight  minor       The next stored candidate starts in the slot      bench run ``test=workload`` (``FIGURE
        lanes; one lost read slot gives 304.                    after the last read of the previous one.          candidate_cycles``)
DR11    The locked cell count is twice the          not         The locked value is a ceiling; ``LANES`` is set   first synthesis count in the specification
        estimate.                                   adopted     at the first synthesis to come near 48,000.
DR12    No locked goal on insertion delay and       not         The command's figures leave out SRAM clock        the project's skew and insertion script
        skew.                                       adopted     pins, so the project's own script measures them.  (milestone 2)
DR13    Candidates fully accepted but held back by  serious     Mode bits are sampled when row 0 of a candidate   bench run ``test=registers`` (BDOF disabled
        a stopped cost stream are scored with a                 is accepted and stored with its tag; the order    while accepted candidates wait on a stopped
        mode written after they were accepted.                  is free only when the write overlaps that         cost stream)
                                                                acceptance.
======  ==========================================  ==========  ================================================  ==============================================
