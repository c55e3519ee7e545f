Top global-route overflow and the top's DRC
===========================================

Two things were left from the first full pass. Global routing of both levels still ended over
capacity (6 tracks in the partition, 43 at the top) before the detailed router cleared it, and
the top's DRC had never run to its end, since the kit's decks ran out of memory side by side.

Top overflow (route-8, commit 6560651)
--------------------------------------

The congestion report of route-7 put nearly all of the top's overflow at two places beside
``u_rbuf``, horizontal on Metal3 and Metal5::

  violation type: Horizontal congestion
    comment: capacity:23 usage:26 congestion:3
    bbox = (1396.8000, 0.0000) - (1404.0000, 7.2000) on Layer -

Almost every pin net of ``u_rbuf`` comes into its access band from the result FIFO and the
self-test logic east of the memory, about 200 nets through the band's east mouth. The
TopMetal1 strap pair at x 1398 to 1410 stands right over that mouth, and the via stacks that
tie its rails up took two or three Metal3 and Metal5 tracks in each gcell there. The gap above
``u_rbuf`` had the same at its west end. The grid script now takes the rail stacks out within
60 um of those two mouths, so the rails there are fed from the next pairs along, and Metal5,
which holds no cell pins at the top, keeps a routing margin of 0.05 instead of 0.15. Each change
alone left one track over. Spreading the result pins in bit order (70 tracks) and placement
blockages at the mouth (143 and 202) made it worse.

==================  ===============  ==============  ===========  =========
top                 overflow (GR)    setup at route  hold (fast)  router
==================  ===============  ==============  ===========  =========
route-7 (f0daefd)   43 tracks        +0.503 ns       +0.093 ns    0
route-8 (6560651)   0                +0.506 ns       +0.093 ns    0
==================  ===============  ==============  ===========  =========

The layout tool's own drop analysis moved from 4.5 to 4.7 mV on VDD. route-8 is the layout of
a CI run on a fresh checkout of that commit, which also passed flat timing (setup +0.117 ns,
hold +0.043 ns), the clk budgets and equivalence. The sign-off command has not run on this
layout; runs top-3 and top-4 are of commit d97ace6.

The partition's overflow is open
--------------------------------

The partition's six tracks sit at two places. Its memories lie along the west side, and no
vertical layer below TopMetal1 crosses them, so the 273 nets between the engine band and the
logic and pins south of ``u_tpl_b`` all turn round the memory's north-east corner into the
252 um passage east of the stack, where both vertical layers are full. The other place is
``u_tpl_b``'s pin edge, where the gcell row holding the pins straddles the macro edge and only
Metal2 reaches them. Trials on Metal1 to Metal5 (thinner rail stacks at the passage's mouth, density caps at the
mouth and along the passage, a second keep-out row at the pin edge, other layer margins and
more router passes) left three to ten tracks, or moved them elsewhere and cost up to 0.23 ns
of setup. Zero was reached only with signals on TopMetal1 over the memories, together with
one-cut rail stacks, rails tied at every other strap pair in the engine band and clock trees
without double spacing. The specification keeps signals on Metal1 to Metal5, and the
partition's drop then stood at its 0.6% limit by the layout tool's analysis. That change was not
taken.

Fourteen floorplans were then tried on the same netlist, judged on the first global route and
after the repair steps. None beat six tracks:

==================================================  ===========  ==============
floorplan                                           first route  after repairs
==================================================  ===========  ==============
as built (south band 190 um)                        6            7 to 9
``u_tpl_b`` centred, a 126 um channel on each side  1046         402 to 541
``u_tpl_b`` and ``u_walk`` centred                  2568         2388
south band 100 um                                   8            9 to 10
south band 60 um                                    10           7
south band 60 um, ``u_tpl_a`` five rows lower       6            8 to 14
pin edges of the memories on gcell boundaries       11           13 to 14
==================================================  ===========  ==============

Two narrow channels give no more capacity than one wide one, and the west channel runs into
``u_walk``. The load comes from lane cells that placement puts south of ``u_tpl_b`` (387 beside
it and 944 further south), whose nets run back to the engine band. A lower south band clears
the south, but the engine band grows and the passage beside ``u_tpl_a`` then overflows by 6 to
10 tracks. Results near the limit moved by about five tracks from one placement to the next.
Placement regions during global placement did no better. Only the lanes' registers and clock
gates keep their module names after synthesis, so each other cell was given the module of the
nearest named cell (14,726 lane cells). A region for the lanes in the engine band left 65 to
15,975 tracks over, since the configuration registers and the ring node then took the space
that the lanes left in the south. A region in the south for the walk unit, output FIFO, ring
node, walk self-test and resets, with a south band of 100 um, came closest, at 20 to 105 tracks
depending on the placement's seed. Every region here also keeps all other cells out of its
rows, whatever its type.

In the closest runs the last tracks sat at the north-east corners of ``u_tpl_b`` and
``u_tpl_a``, in the gcell rows that hold the memories' pins and straddle the macros' edges,
where only Metal2 reaches the pins. A fix
will change the partition's GDS and views, and both sign-off runs then have to be made again.

Top DRC (run top-4, commit d97ace6)
-----------------------------------

Run top-4 is ``signoff run signoff/psf_top.toml --record -j 3`` on the checkout of run top-3,
started at 01:44, so that at most three of the kit's decks run at once. No other sign-off ran
beside it, apart from the partition's mutation check alone (mut-5, 8 minutes), and one CI run
took 12 minutes of the same time, beside layout trials of a minute or two each. A swap file of 24 GB was added to the machine at 03:25, when
the largest extra deck grew past 20 GB with two others beside it. Times are of the session's
clock, and peaks are from a one-minute sampler of the decks' resident memory:

========  =======  =======  =======  =======
deck      peak     started  ended    markers
========  =======  =======  =======  =======
density   1.2 GB   01:54    02:36    0
extra4    12.7 GB  01:54    03:12    0
extra1    7.8 GB   01:54    03:39    0
extra2    13.1 GB  03:12    04:54    0
extra3    14.5 GB  03:39    05:27    0
extra0    27.0 GB  02:48    05:39    0
wells     n/r      05:27    05:46    0
extra5    12.5 GB  04:55    05:49    0
front     17.1 GB  05:40    06:22    0
back      17.1 GB  05:46    06:30    14,336
========  =======  =======  =======  =======

The sampler saw the front-end and back-end decks under one name, so their peak is that of the
larger one. The well deck was not sampled.

The run took 296 minutes and ended SIGNOFF FAIL with 27 checks passed. Every check that passed
in top-3 passed again with the same figures (setup +0.485 ns, hold +0.054 ns, 120.2 mW). Its
``drc`` now has a result for every item, and one rule fails::

  FAIL  drc          3 of 4 items passed, 17166 s
          fail rule/metal1_pin_Offgrid: 14336 of '3.1 metal1_pin_Offgrid: metal1_pin layer is
          Offgrid (All features are on a drawing grid of 5 nm)' at (3904.08, 1977.36) in psf_top,
          ...

Every one of the 14,336 markers lies inside one of the 16 memories of the four partitions, 1,024
in each 512x64 and 512 in each 256x32, and none lies in the partitions' own cells and wires or
in the top. The kit's memory layout has Metal1 pins off the 5 nm grid. The sign-off command
takes the kit's memories as black boxes, and it did so for the same memories in the partition's
run and for ``u_rbuf`` at the top, which has no marker. Only the memories inside a hardened
block are read as drawn at the top. The rule is listed in ``signoff/pending`` as a fault of the
command, and ``make signoff`` now runs ``scripts/check_offgrid.py`` in its place. On the merged
GDS of d97ace6 it finds all 1,589,698 Metal1 pin shapes outside the kit's memories on the grid,
and with the memories kept in it fails on 7,680 shapes, all of them in the 17 memories::

  PASS  offgrid               1589698 Metal1 pin shapes on the 5 nm grid, cells RM_IHPSG13_* left out
  FAIL  offgrid               7680 of 1936422 Metal1 pin shapes off the 5 nm grid, at (3606.231, ...

``lvs`` and ``levels`` stay open on the partition's TopMetal2 density, as in top-3.
