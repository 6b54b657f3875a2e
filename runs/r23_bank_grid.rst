====================================================
Runs 23 to 26: M6 straps over the banks
====================================================

The drop maps of runs 20 and 22 put the worst drop of both rails at the
supply pins of the banks, those of the south row first, and in the channel
between the two bank columns (``runs/vsq_drop_r20.png``). A dump of the
supply straps of the floorplan showed why the banks fared worst: the core
grid's M6 straps stop at every bank's halo, so over a bank its own M5 straps
met no M6 strap, and its current had no short way up to the M7, M8 and M9
straps. The first fix therefore added M6 straps to the bank grid, as wide as
the core's (0.288 um), joined to the bank's M5 straps below and to the core's
M7 straps above (commit 27315cb, at its final pitch). Nothing changed on M7
to M9, so the abstract's supply pins and the kept M7 tracks stay as they
were.

The M6 straps over a bank take tracks from the merge buses, which cross the
banks on M6. The pitch was therefore set by routing as much as by drop.
Each layout was judged with ``signoff run signoff/vsq_1ghz.toml --only
power,ir`` and ``make check-ir-windows`` on its own output folder.

=====  =========  =======  ==============  =========  ========  ===========  ===========
Run    M6 pitch   Threads  Global route    WNS at SS  Power     VDD window   VSS window
                           overflow        (flow)               over a bank  over a bank
=====  =========  =======  ==============  =========  ========  ===========  ===========
22     none       6        46              +61.6 ps   68.7 mW   1.93%        1.47%
23     2.16 um    6        208             +36.3 ps   68.9 mW   1.73%        1.34%
24     2.16 um    8        failed (666)    none       none      none         none
25     3.24 um    8        94              +87.9 ps   69.6 mW   1.80%        1.41%
25     4.32 um    6        40              +93.9 ps   69.3 mW   1.85%        1.45%
26     2.70 um    8        55              +97.9 ps   69.6 mW   1.81%        1.35%
=====  =========  =======  ==============  =========  ========  ===========  ===========

The windows elsewhere stayed between 1.22% and 1.28% on VDD and between
1.14% and 1.18% on VSS in every run. At 2.16 um the straps gave the lowest
drop, but routing at the thread count of the release build failed, with the
congestion at the west edges of both bank columns and along the gaps between
the banks:

.. code-block:: text

   [INFO GRT-9038] Overflow: 666 tracks on 630 gcell edges, 0 edges short of tracks.
   [ERROR GRT-0116] Global routing finished with congestion.

At 2.70 um and 3.24 um the windows differed by less than the spread between
layouts, and the worst window stayed at the VDD pin of bank 1 in the south
row. That bank lies about 45 um and 57 um from the nearest VDD bumps, while a
VSS bump stands about 10 um from it, so its VDD drop is set by the M8 and M9
straps from the bumps more than by the straps over the bank. A pitch of
3.24 um was kept, for the routing margin. The worst window over a bank at
1 GHz fell from 1.93% to 1.80%, against the limit of 2.0%. The aim of below
1.8% was not reached. The next step would be wider M8 and M9 straps toward
the south row, which changes the abstract's supply pins, and was not taken.

In run 25 the worst pin of the VDD rail was no longer a bank pin but a clock
leaf buffer in the channel between the bank columns, at 1.88%, against the
rail limit of 2.4%.
