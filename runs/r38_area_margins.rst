=======================================================
Runs 38 and 39: the cell area goal and the setup margin
=======================================================

The layout of commit 67e1561 (the release's, rebuilt equal in run 40) has
8,448.5 um2 of cells, above the goal of 8,400 um2. Its detailed route closed
at +5.4 ps of setup at SS, and the ECO stage's repair to the 50 ps margin
added repair buffers: against run 36, the ``rebuffer`` cells grew from 3,037
to 3,823 (315.7 to 375.8 um2), while hold cells, synthesized logic and the
clock tree stayed within 3 um2. Run 36 had reached +35.2 ps at the detailed
route and needed far less. Where the detailed route lands moves with any
change upstream, here the scan order fix of run 37.

Two margins were built from the same commit in working copies, at 8
threads:

===========  ================  ==================  ===========  ===============  ==============
Run          Setup margin      Detailed route WNS  Cell area    Flow setup, end  check-skew
===========  ================  ==================  ===========  ===============  ==============
40, 67e1561  50 ps             +5.4 ps             8,448.5 um2  +47.9 ps         57.6 ps, pass
38           35 ps             -35.9 ps            8,423.4 um2  +26.2 ps         not run
39           40 ps, hold 9 ps  -11.6 ps            8,383.2 um2  +43.4 ps         108.7 ps, fail
===========  ================  ==================  ===========  ===============  ==============

Run 38 missed the area too, and its setup would not reach the 50 ps goal,
as sign-off has read 13 to 20 ps above the flow's final figure. Run 39 met
the area, but one branch of entry 7's gated clock reached 328 ps at SS after
routing, against 259 ps at most after the tree: the gated root net of that
entry spans 87 by 122 um and 389 um of wire, and its leaf at the far corner
came out 170 ps late. ``make check-skew`` failed at 108.7 ps against 80 ps.

The release is therefore built at 67e1561 with the 50 ps margin, and the
area goal of both configurations stands in ``signoff/pending`` at 8,448.5 um2.
The fix that the runs point to is a setup repair that starts from a routed
result nearer its margin, or a margin that follows the detailed route's
result, neither of which was tried.
