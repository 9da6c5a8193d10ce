Runs
====

One line for each run of the flow that decided something. Slack is at the
slow corner in ``func`` (setup) and the fast corner (hold), with ideal
clocks before the clock tree. Overflow is from global routing, the real one
or a trial on the placed database.

=======  ==========  =========  ========  ==========  ===============  ==========  ==========  ================
run      stage       WNS (ps)   TNS (ps)  hold (ps)   overflow         DRC         cells       run record
=======  ==========  =========  ========  ==========  ===============  ==========  ==========  ================
place0   placement   -56.3      -17,668   -9.5        not run          not run     51,205      place0, place1
place1   placement   +95.1      0         -10.3       488 (trial)      not run     50,894      place0, place1
=======  ==========  =========  ========  ==========  ===============  ==========  ==========  ================

Cells are placed standard cells without taps. Hold is before any hold
repair, which the flow runs after the clock tree.
