The top's rows, power over the sustained workload, and the closing sign-off
==========================================================================

The specification's limits changed first: the partition's density is now judged on the top's
filled and merged GDS, and both outlines are goals. That took away the partition's only open
item (the TopMetal2 density of its own GDS) and, with it, the wait of the top's LVS on the
partition.

Power over the sustained workload
---------------------------------

The power check had averaged the whole workload run, and about 318 us of its 388 us are the
ring's table loading with the engines idle. The bench now prints the sustained window (the
middle half of each partition's results, 337,330 to 370,367 ns) and fails if any result in it
is not a four-pass fit. Pointed at the clean set, whose results are one-pass fits, it failed
as it should (``partition 0 result 24 in the sustained window is not a four-pass fit``). Both
levels' power checks take that window. Run power-1 ran the partition's power and IR checks on
the unchanged partition layout:

=====================  ==============  ==============
partition              whole run       window
=====================  ==============  ==============
power                  27.48 mW        51.21 mW
static drop            0.07%           0.068%
=====================  ==============  ==============

The drop is the sign-off command's own figure in both runs. Its average over the grid rises with
the power, from 0.112 to 0.168 mV on VSS, but the worst point is 0.821 mV in both: the cells
around it draw the same current in the window as over the whole run (clock tree and memories,
which run the same whether the engines fit or not, are the likely ones; the location was not
traced). The top's figures are in the closing run below.

The top's rows
--------------

The top had rows over the whole south strip and the north band, 1.08 mm2 for 0.28 mm2 of cells
and ``u_rbuf``, and stood at 23.0% against 62%. Its rows now lie only where its cells belong
(the specification's floorplan section gives the bands), and the floorplan sizes the logic block
east of ``u_rbuf`` from the netlist.

==========================================  ================  ================  ================
top                                         before (8e5fc87)  9eece43           dc74034
==========================================  ================  ================  ================
rows                                        1,083,335 um2     307,973 um2       307,824 um2
utilization at the floorplan                23.0%             61.8%             61.9%
utilization placed                          25.9%             70.9%             71.0%
spare clusters, farthest point              62, 142 um        116, 140 um       116, 140 um
global-route overflow, first / repaired     0 / 0             0 / 1             0 / 0
setup / hold at the routed stage            +0.489 / +0.071   +0.514 / +0.049   +0.507 / +0.043
flat setup / hold, clk insertion / skew     +0.117 / +0.043   +0.117 / +0.058   +0.117 / +0.037
                                            2.873 / 0.520     2.862 / 0.511     2.881 / 0.505
==========================================  ================  ================  ================

The first placement kept the placer's density of 0.5, which the old rows had allowed. With
rows at 62% that target can't be met in the logic block, so the placer spread its cells along
the two whole-width bands, and the reset and control nets of the merger ran over a millimetre:
setup at placement was -3.39 ns. At a density of 0.72 the cells stay in the block and placement
ends at +0.35 ns. The spare clusters first came out at 78 with the farthest point 153 um away,
because the two south bands are 275 um apart and the clusters' own offsets add to the reach;
placing them for 140 um gave 116 clusters and 140 um.

The layout of commit 9eece43 ended global routing one track over after the repairs, at the
south-east corner of ``u_rbuf`` where the logic block's nets turn into its access band. The
figures file that the route check reads had not been remade in the working tree, so the check
read an older file and passed; the closing run on a fresh checkout found it. With the logic
block starting 20 um east of the macro's keep-out, the first route and the repairs end with none
(commit dc74034).

A fresh review of the new floorplan section against the requirements worked the spare reach, the
long south-edge nets, the clock tree's path and the access band through it; its cases are in the
design review (T1 to T6).

The die's Activ density on the merged GDS of dc74034, measured on the GDS before the sign-off
ran, is 37.05% (Activ and its fill), against 36.09% with the old rows: the Activ fill takes the
strip that no longer has rows.

ECO stage and hand-off views
----------------------------

The ECO stage between routing and finishing timed both levels on the routed, extracted database
at both corners and found nothing to repair, so the layouts are unchanged (the final DEFs and
netlists are byte for byte those of the build without the stage):

.. code-block:: text

   psf_part found slow: setup WNS 0.293 ns, TNS 0.000 ns; hold WNS 0.177 ns, TNS 0.000 ns; max slew 0, max capacitance 0, max fanout 0 violators
   psf_part found fast: setup WNS 2.292 ns, TNS 0.000 ns; hold WNS 0.074 ns, TNS 0.000 ns; max slew 0, max capacitance 0, max fanout 0 violators
   psf_top  found slow: setup WNS 0.507 ns, TNS 0.000 ns; hold WNS 0.171 ns, TNS 0.000 ns; max slew 0, max capacitance 0, max fanout 0 violators
   psf_top  found fast: setup WNS 2.290 ns, TNS 0.000 ns; hold WNS 0.043 ns, TNS 0.000 ns; max slew 0, max capacitance 0, max fanout 0 violators
   nothing fails, so nothing is changed: eco.odb is the routed layout

Both levels also list their memories' outputs as over the Liberty capacitance limit (192 in the
partition, 64 at the top); the kit's Liberty gives those pins a limit of 6.4e-14 pF, which no
load meets, so the stage does not repair for them. The repair path was tried on throwaway
copies with tightened constraints: with 0.15 ns of hold uncertainty the partition's 34 hold
misses were repaired (fast hold +0.034 ns, no router violation), with 795 hold cells, far more
than needed; with the clock at 7.3 ns the setup repair could not close -0.195 ns. Neither copy
was kept.

``make handoff`` writes the hand-off views, and ``make views-check`` holds the Liberty models of
both levels to the routed layout's port timing within 25 ps. On dc74034 the worst differences are
8 ps (top, slow), 5 ps (top, fast), 9 ps and 4 ps (partition). With one arc of the top's slow
model scaled by 1.2 it failed as it should (``+86 ps at dig2_valid setup``), and it fails on a
missing file, an unreadable line and an unmatched port. The kit's extraction rules hold one
model, so each level has one SPEF for both corners.

Closing sign-off
----------------

A ``make signoff RECORD=1`` on a fresh checkout of commit 7985381 was stopped in the top's run:
its partition run failed the lock check, because the copy of the specification's locked limits
beside that checkout was an older one (it was brought up to date), and its route check found
the top's one track of overflow above.

CI (``.ci/run`` on a fresh clone with an empty home) passed on commit dc74034 in 13 minutes. A
``make signoff RECORD=1`` on a fresh checkout of dc74034 then ran both levels and every own
check in 71 minutes (runs part-9 and top-8):

=====================================  ========================  ========================
figure                                 before (part-7, top-6)    after (part-9, top-8)
=====================================  ========================  ========================
partition verdict                      OPEN (TM2.c)              PASS, 29 checks
top verdict                            OPEN (drc, lvs, levels)   PASS, 31 checks
partition power                        27.48 mW (whole run)      51.21 mW (window)
block power                            120.23 mW (whole run)     214.52 mW (window)
partition static drop                  0.068%                    0.068%
top static drop                        0.50% VSS, 0.29% VDD      0.93% VSS, 0.53% VDD
top setup / hold                       +0.489 / +0.071 ns        +0.508 / +0.035 ns
partition setup / hold                 +0.169 / +0.056 ns        +0.169 / +0.056 ns
flat setup / hold                      +0.117 / +0.043 ns        +0.117 / +0.037 ns
Activ density of the die               36.09%                    37.05%
top DRC                                14,336 markers            clean
=====================================  ========================  ========================

The top's drop now uses 93% of its 1.0% share at the sustained power, with the partitions' 0.068%
on top: 1.0% of the 1.6% that the requirements allow at that power. Its worst point is on VSS,
as before. The grid was left as it is, since the limit is met.

The top's DRC no longer reads the kit's memories inside the partitions: with the partition
signed off on its own GDS (part-9), the top takes it as a black box, so the 14,336
``metal1_pin_Offgrid`` markers of the kit's memories are gone from the top's run, and the
sign-off command reported that nothing failed under the pending row any more. The row is
removed; ``make offgrid-check`` still holds every other Metal1 pin to the grid (1,474,575
pins). The top's LVS of the partitions passes for the same reason. The whole run took 71
minutes, against 251 for run top-6, because the top's decks no longer read the partitions'
contents. The density deck reads the whole merged GDS, partitions included: Activ 37.05%,
GatPoly 19.88%, Metal1 to Metal5 39.0 to 53.8%, TopMetal1 37.91%, TopMetal2 47.43%.

The sign-off command's mutation checks kept their survivors (29 of 30 in the partition, 26 of
30 at the top, control mutants 20 of 20 at both), and the committed hand-off views equalled the
rebuilt ones (the top's ``rebuilt`` check, 5 of 5). Every own check passed, the views check
among them.

Release 1.0
-----------

The closing run's record, the short README and the pending list without the memories' row made
commit 3f85541 the release candidate. CI passed on it (13 minutes). One ``make signoff`` without
recording and ``make handoff`` on a fresh checkout with an empty ``build/`` (runs part-10 and
top-9, 76 minutes) ended SIGNOFF PASS at both levels (30 and 32 checks), with the record check
holding the partition's 26 and the top's 29 main figures to those of part-9 and top-8, the
committed hand-off views equal to the rebuilt ones, and every own check passing. The release
notes are ``doc/release.rst``.
