The partition's passage, the top's mutants, and a sign-off on commit 8e5fc87
============================================================================

The partition's global routing ends 6 tracks over the adjusted capacity at the first route and
7 after the repairs, all on Metal2 and all with free tracks, and the detailed router then ends
with no violation (run route-9, and the layout of commit 2b32c87 that runs part-6 and top-5
signed off). The trials in ``2026-12-25-active-fill-and-passage.rst`` changed the grid, the
clock roots, the band heights, the memory offset, the layer margins and the router's rounds.
The trials below change where placement puts the logic, and then the memory stack itself.

What the placement shows
------------------------

On the placed partition of commit 2b32c87, 84,524 um2 of the lanes' kept template points
(1,331 of their 2,048 registers and 8 clock gates, 130,305 um2 in all) lie south of
``u_tpl_b``'s pin edge. The rest of the cells there with a name are the south band's own: walk
unit (19,948 um2), output FIFO (16,702 um2) and the self-test of ``u_walk`` (6,107 um2). The
kept points are a shift register behind one clock gate a bank, whose outputs feed only the
engine's operand multiplexer; the placer spreads them south because the south band has room
at the target density, not because any logic there pulls them.

Trials
------

Each trial runs the partition's floorplan or placement stage and the stages after it on the
layout of commit 2b32c87, with two threads. The overflow is in tracks over the adjusted
capacity at the first global route / after the repairs; seed 1 is the flow's own draw of global
placement, seed 2 another. Setup is the slow corner after detailed routing.

=====================================================================  =============  =============  ===============
trial                                                                  seed 1         seed 2         setup s1 / s2
=====================================================================  =============  =============  ===============
as built (``2026-12-25-active-fill-and-passage.rst``)                  6 / 7          15 / 15        +0.293 / --
kept points fenced in the whole engine band                            stops (1)      stops (1)      --
kept points fenced in a 160 um strip at ``u_tpl_b``'s pin edge         stops (2)      stops (2)      --
the same strip 40 um north of the pin edge                             stops (2)      stops (2)      --
the same strip 300 um north of the pin edge                            1,466 / 1,576  902 / 1,237    +0.247 / +0.165
global placement density 0.74 instead of 0.68                          4 / 7          18 / 13        +0.199 / +0.079
global placement density 0.80                                          13 / 10        25 / 19        +0.209 / +0.269
cell density at most 30% south of ``u_tpl_b``'s pin edge               597 / 1,844    574 / 1,820    -0.999 / -1.162
cell density at most 45% there                                         635 / 1,527    668 / 2,380    -0.754 / -1.209
``u_tpl_b``'s pin edge one row north, 0.18 um over a gcell line        11 / 13        29 / 24        -0.017 / +0.177
``u_tpl_b``'s pin edge one row south                                   9 / 9          12 / 10        +0.211 / +0.253
``u_tpl_b`` north of ``u_tpl_a``, facing south into a band of 10 rows  1,239 / 1,060  4,683 / 4,307  -0.714 / -0.492
the same with a band of 16 rows                                        805 / 659      3,182 / 2,747  +0.024 / -0.856
=====================================================================  =============  =============  ===============

(1) Global placement stops: a region that holds cells is closed to every other cell, whatever
its type, and the rest no longer fit outside it. (2) Global routing stops with congestion: the
router counts 1,629 and 1,437 nets (strip at the pin edge) or 804 and 895 nets (40 um north)
that must cross the line south of the pin edge, against 615 tracks.

Every trial that reached detailed routing ended there with no violation.

- Fencing the kept points north works for them (none south of the pin edge), but the placer
  then fills the south band with other engine logic, whose nets cross the passage far more
  often than the kept points' did: those have only their shift input and their outputs to the
  multiplexer.
- A higher placement density keeps a few more kept points north (1,243 and 1,120 of 2,048 south
  at 0.74 and 0.80) and crowds the engine band; the count moves within the draws' spread.
- A density limit south of the pin edge pushes the south band's spill back north, and the
  passage and the rows over ``u_tpl_b``'s pins then overflow by hundreds of tracks (most of
  the congested gcells lie between x = 600 and 1,000 um and y = 400 and 600 um); setup misses
  by up to 1.2 ns.
- Moving the pin edge next to a gcell line gives the gcell row over ``u_tpl_b``'s pins nearly
  its whole capacity, but the count moves within the draws' spread.
- With ``u_tpl_b`` north of ``u_tpl_a``, the engine band runs straight into the south band, but
  the band between the two template memories draws engine logic, and the passage east of the
  upper stack then carries far more than the old one: most of the congested gcells lie at its
  south mouth, by ``u_tpl_a``'s south-east corner. This also departs from the memory
  arrangement of the specification's floorplan, so it would have needed a review of its own.

None was taken. The partition's outline is fixed since RTL freeze and its starting utilization
is the specification's 64%; within them, the memory arrangement of the specification gives
the lowest counts seen. The miss is now a listed item: after each level's routing stage, the
flow writes the global route's overflow at the first route and after the repairs to
``build/NAME/route_overflow.txt``, and ``scripts/check_route.py`` fails on any that
``signoff/pending`` does not name. The partition's stands there as
``psf_part_global_route_overflow`` with its figures and cause; the top's global routing ends
with none.

The check was seen to fail: on the partition's figures of commit 2b32c87 before the row was
listed (FAIL, 6 tracks at the first route, 7 after the repairs), and on a results folder
without the figures file (FAIL); the step that writes the figures stops with an error on a copy
of the partition's routing log cut after its first 60 lines. With the row listed it reports the item
as OPEN and passes; on the top's figures it passes with 0 and 0.

Sign-off of both levels (runs part-7 and top-6, commit 8e5fc87)
---------------------------------------------------------------

``make signoff`` ran on a fresh checkout of commit 8e5fc87 from 12:48 to 16:59 UTC (251
minutes), with ``SIGNOFF_CORES_psf_top=4``. The layout is that of 2b32c87: the final DEF files
of both levels are the same files, and the GDS differ only in the date of their header. The
sign-off figures in ``runs/signoff.csv`` came out unchanged.

- part-7: SIGNOFF OPEN, 27 checks passed, open only on TM2.c (setup +0.169 ns, hold +0.056 ns,
  27.48 mW, mutants 29 of 30 with all 20 control mutants).
- top-6: SIGNOFF OPEN, 27 checks passed (setup +0.489 ns, hold +0.071 ns, 120.2 mW, static drop
  0.50% on VSS and 0.29% on VDD, mutants 26 of 30, control 19 of 20). Its drc tried
  ``metal1_pin_Offgrid`` again and found the same 14,336 markers inside the kit's memories in
  the partitions; the rule stays pending as a fault of the command. lvs and levels wait on the
  partition's TM2.c.
- All own checks passed, the route check now with the global-route overflow: the partition's
  item is OPEN as listed (6 and 7 tracks), the top's passes with none. Flat setup +0.117 ns and
  hold +0.043 ns, clk insertion 2.873 ns and skew 0.520 ns, memory leads 0.25 to 0.36 ns,
  equivalence, the strict antenna deck, 1,590,122 Metal1 pins on the grid, scan shift through
  60 chains, self-test and TAP on the routed netlists and the reset X check.

The top's mutants (run mut-6, commit 9681e6e)
---------------------------------------------

The top's mutation check left four survivors and one control survivor in runs top-5 and top-6.
The control survivor, the output FIFO of ``u_part2`` putting a new result in its ring while a
pop empties its one word, broke the order of results, which the interface specification keeps
within a partition, but no run of the bench met that cycle. The new ``backup`` run meets it
once, by popping one cycle slower than the partition makes results, and fails on that mutant
(two results swap order). The other four change nothing at the ports, and
``tests/cases/README.rst`` says why for each.

mut-6 ran the bench, mutation and coverage checks of both levels on commit 9681e6e, beside
top-6 and with three cores:

========  ================  =================  ======================  ===================
level     bench             mutants            control                 coverage
========  ================  =================  ======================  ===================
psf_top   16 of 16 items    26 of 30           20 of 20 (was 19)       lines 99.6%
psf_part  14 of 14 items    28 of 30           20 of 20                lines 99.6%
========  ================  =================  ======================  ===================

The partition's second survivor in mut-6, the March engine of ``u_tpl_b`` with its active flag
changed, is one that part-6 and part-7 proved equivalent. In mut-6 the proof of that mutant
did not finish within its limit, so it counted as a survivor; the partition's bench is the same
as in part-7, since ``backup`` is a run of the top only. The figure of part-7 (29 of 30) is the
one in the README. The ``backup`` run reaches its cycle only while a result leaves the
partition about 72 cycles after its window's last beat and a pass takes 46 cycles; with other
timing it would pass without reaching it.

