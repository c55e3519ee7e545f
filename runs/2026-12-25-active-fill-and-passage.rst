Activ fill, the partition's passage, and a full sign-off of both levels
=======================================================================

Activ fill (commits 10180ab, 2b32c87)
-------------------------------------

The GDS of both levels had no Activ fill beyond the kit's own cells, and the die's Activ
density stood at 35.45% against the kit's minimum of 35% (run top-4). ``flow/active_fill.py``
now fills each level's streamed GDS, and the top fills only outside the partitions, whose own
GDS holds theirs. The kit's filler and decap cells carry their own Activ, so only the space
that no row covers is open: strips of about 1.5 um round the memories (their keep-out less the
fill rules' distances) and along the core's edges, and at the top the channels and bands
without rows. On the layout of commit 77f763d:

=========  ==============================  ==========  =============
level      squares                         area        share of die
=========  ==============================  ==========  =============
psf_part   2,950 of 1 um                   2,950 um2   0.16%
psf_top    3,336 of 3.4 um, 6,422 of 1 um  44,986 um2  0.51%
=========  ==============================  ==========  =============

The kit's Activ filler table (its DRC script, table ``activfiller``, which holds the rules on
fill to Activ, Cont, GatPoly, NWell, TRANS and PWell block) found no violation on the filled
partition GDS (59 s) or on the merged top GDS with the filled partitions (84 s). The fill
squares are 1 um wide or more and 1 um apart or more, and the script fails when a square is
off the 5 nm grid. The gain is small; the density that sign-off reads is in the sign-off
section below.

The partition's passage
-----------------------

Global routing of the partition still ends a few tracks over before the detailed router
clears it. This session looked at where the tracks go, on layout trials of the floorplan,
grid, placement, tree and routing stages (about a minute each), judged at the first global
route and after the repairs on the global routes.

What the routes show
~~~~~~~~~~~~~~~~~~~~

- The whole cross-section of the passage at ``u_tpl_b``'s pin edge is full, not one corner.
  Counting the global route guides on Metal2 and Metal4 that cross the line y = 522 um, the 35
  gcell columns between the memory stack and the east edge carry 8 to 26 nets each, 654 in all,
  against an adjusted capacity of about 17 a column, 11 in the five columns under the TopMetal1
  pairs, whose rail stacks take the rest.
- 261 nets run from the engine band to the south band. Most of the load that brings them comes
  from the lanes' kept template points: each of the eight ``g_keep`` banks has 256 registers
  behind one clock gate, and placement puts 1,331 of those 2,048 registers south of
  ``u_tpl_b``'s pin edge, where the south band has room.
- The two clock trees cross the passage more often than they need to. The tree builder sets
  its upper branch points over ``u_tpl_b``, and their legal places lie in the passage: ``clk``
  goes up from its root by the pin to the engine band, down into the passage beside
  ``u_tpl_b`` and up again, and ``ring_clk`` goes up and down once more than its 31 southern
  registers need.
- The last tracks always sit in gcells that a memory's edge cuts: the column at the stack's
  east edge (capacity 12 of 17), the row that holds ``u_tpl_b``'s pins (3 to 6), and the
  column along the core's west edge (3). The router reports free tracks on all of them, and
  the detailed router ends with no violation in every trial.

Trials
~~~~~~

Each trial changes one thing on the layout of commit 77f763d. The overflow is in tracks at
the first global route / after the repairs. Seeds 1 and 2 are two draws of global placement;
seed 1 is the flow's own.

===================================================================  =========  =========
trial                                                                seed 1     seed 2
===================================================================  =========  =========
as built                                                             6 / 7      15 / 15
Metal2 margin 0.5 instead of 0.65 (same placement)                   1 / 2      --
Metal2 margin 0.55 (same placement)                                  3 / 7      --
Metal4 margin 0.05 (same placement)                                  4 / 9      --
Metal4 margin 0.10 (same placement)                                  4 / 4      --
Metal2 0.5 and Metal4 0.05 (same placement)                          3 / 3      --
200 rounds of congestion removal instead of 50                       6 / 7      --
one root buffer a region for each clock                              5 / 10     --
rail stacks out of the corners (45 x 60 um)                          5 / 7      --
rail stacks out of the corners (45 x 120 um)                         4 / 12     --
rail stacks out beside the memories, 20 um beyond their edges        7 / 7      7 / 6
the same, 60 um beyond                                               2 / 5      3 / 6
the same, 100 um beyond                                              2 / 3      8 / 7
60 um beyond, south band 100 um                                      1 / 3      4 / 7
60 um beyond, south band 60 um                                       7 / 5      10 / 8
60 um beyond, memories 5.6 um east (their east edge on a gcell)      4 / 16     69 / 17
===================================================================  =========  =========

Every trial ended with no violation in the detailed router. Setup at the end of the routing
stage was +0.09 to +0.34 ns (as built +0.293 ns), but +0.024 and -0.005 ns with the south band
of 100 um. Lower margins on Metal2 make the count smaller without adding a track, so they were
not taken. Taking the rail stacks out beside the memories lowers the first route by a few
tracks, but no change on Metal1 to Metal5 reached zero after the repairs, and the spread between two draws of the same placement
(up to nine tracks) is larger than any change gained. None was taken, and the layout stays
as built. The passage is as wide as the memories leave it: the partition's outline follows
from the die's 2:1 shape and the utilization of 64%, and the memories span 784 of its
1,040 um. A wider passage needs another outline or another memory arrangement, that is, a
new floorplan of both levels; the lanes' kept template points are the logic that a floorplan
would have to keep in the engine band.

Sign-off of both levels (runs part-6 and top-5, commit 2b32c87)
---------------------------------------------------------------

``make signoff`` ran on a fresh checkout of commit 2b32c87 from 07:40 to 12:00 UTC (260
minutes), with ``SIGNOFF_CORES_psf_top=4``. The project's own checks now run beside the top's
sign-off, and all passed: floorplan and route checks of both levels, flat timing and the clk
budgets (setup +0.117 ns, hold +0.043 ns, insertion 2.873 ns, skew 0.520 ns, memory leads 0.25
to 0.36 ns), equivalence of both levels, the strict antenna deck, the Metal1 pin grid
(1,590,122 pins), scan shift through all 60 chains, self-test and TAP on the routed netlists,
and the four-state reset check. The run before it (part-5, commit 77f763d) was stopped in the
top's ninth minute, once the Activ fill was ready.

- part-6: SIGNOFF OPEN, 27 checks passed, and the same figures as part-4 (setup +0.169 ns, hold
  +0.056 ns, 27.48 mW). Its one open item is TM2.c, as before. LVS passes with the fill in
  place, and the partition's Activ density is 36.20% (36.04% in part-4).
- top-5: SIGNOFF OPEN, 27 checks passed: setup +0.489 ns and hold +0.071 ns on the partitions'
  views (+0.485 and +0.054 ns in top-4, before the grid change of route-8), 120.2 mW, static
  drop 0.50% on VSS, mutants 86.7% (26 of 30) and control 95%. Its drc is open, no longer
  failed, on ``metal1_pin_Offgrid`` alone, which the command still marks 14,336 times inside
  the kit's memories and which is now pending as a fault of the command. All other decks found
  no marker, the front-end deck with the Activ fill in place. The die's Activ density is 36.09%
  (35.45% in top-4). lvs and levels wait on the partition's TM2.c, as before.

With four cores the machine's 47 GB of memory was full at times (46 GB used at the one-minute
sampler's highest), and up to 14 GB went to the 48 GB of swap; a look at the paging rates at 09:04, with extra0 at
19 GB beside three other decks, showed none. The decks' peaks: extra0 25.5 GB, back-end (under the
name ``tiled``) 17.0 GB, extra3 14.9 GB, extra5 14.6 GB, extra4 12.6 GB, extra2 9.9 GB. The
sampler was off for the run's first hour, between 07:39 and 08:39.
