Revision B as a metal-only ECO of release 1.0
=============================================

Revision B adds the partition's STATUS[9] UNRESOLVED flag and the top's new ID on the spare
cells of the 1.0 layout. These are the trials that shaped the ECO stage, before the sign-off runs
of both revisions (recorded in ``runs.rst``).

Change lists
------------

``scripts/eco_plan.py`` found every signal the change needs on an existing 1.0 net, by
simulating the netlist's logic on 8,192 random vectors (biased toward the addresses 0x000 and
0x001) against the functions of the revision B RTL. In the partition the REG_WRITE of CTRL is
``_25903_``, the REG_READ of STATUS ``_02900_`` (and its fanout buffer ``net7867``); at the top
the REG_READ of ID is ``_00923_`` or ``_00953_``. No 16-bit address compare had to be built from
spare gates. The partition's list uses 13 spare cells in 6 clusters, the top's 3 in one.

First trial of the ECO stage
----------------------------

On the rebuilt 1.0 eco database the stage stopped at once::

    [ERROR ODB-0370] Attempt to disconnect term S of dont_touch instance spare_36_mux2_1

The spare cells are placed under dont_touch. The stage now lifts it while the listed pins move
and sets it again after. With that, the partition's ECO took 2.3 s: 31 nets touched, 18 old
wires destroyed, the detailed router ended with no violation and no antenna violation. Against
the 1.0 final DEF the finished layout differs in 33 nets (the 31, and two that the router moved
aside, ``net7782`` and ``u_ring_node.collecting``) and in fill on Metal2 to Metal5 near them
(155, 175, 503 and 515 of about 250,000 shapes). Components, pins, special nets and the fill of
Metal1 and TopMetal1 are byte-equal.

The 1.0 flow had put a buffer (``rebuffer8156``) between the tie of cluster 29 and the inputs of
its spare flop, so that net lost its loads. It stays, driving nothing.

The frozen check
----------------

The first ``[frozen]`` table listed the layers that the change uses. The sign-off command holds
every listed layer to the start, so it failed each of them (``layer/Metal1: 20 changes`` and so
on): ``layers`` names the layers that must not change. The tables now list the others
(TopVia1, TopMetal1, TopVia2 and TopMetal2 in the partition; TopVia2 and TopMetal2 at the top).
The partition's clock tree then showed two changes, the spare flop moving from
``rebuffer8156`` to ``clkbuf_leaf_370_clk``, which ``except`` names with the reason.

=========  ==========  =========  ============  =============  ==============
level      cells       cells      cells moved   nets           frozen items
           added       removed                  rerouted
=========  ==========  =========  ============  =============  ==============
psf_part   0           0          0             34             10 of 10
psf_top    0           0          0             9              7 of 7
=========  ==========  =========  ============  =============  ==============

Shapes outside the die at the top
---------------------------------

Cutting the VSS straps back to the die moved 167 shapes (83 TopMetal1, 83 Metal5, one Metal1),
but the merged GDS still reached y = -0.63 um, and so did the LEF obstruction. The shapes left
were the TopMetal1 pads of the 83 TopVia1 vias on the bottom rail, which are 1.26 um tall and
centred on it. A first fix removed those vias. The grid check then failed::

    fail connected/VSS: 2000 pins and shapes are cut off: scan_port_buffer1974/VSS, DECAP_2492/VSS, ...

since the bottom rail reaches the straps only through those stacks. The vias now move up by
0.63 um, onto a Metal5 patch from the rail's stack, and the grid check passes. TopMetal1 and
TopVia1 then lie inside the die. Metal1 to Metal5 still reach 0.22 um below it (the bottom row's
cell rails and the rail's lower vias), which a metal-only change cannot move, so the LEF
obstruction now starts at y = -0.22 um instead of -0.63 um.

Checks of the copy
------------------

The floorplan check counted spare flops out of the scan chains, so chain 7 seemed to end at
``u_win_in.queue_count[3]``. It now follows a spare flop once a change has taken it into use,
and counts only unused spare cells toward the spare share: the partition keeps 491 free cells
in 84 clusters (1.18%), the top 693 in 116 (7.05%), and chain 7 is 537 flops long.

A partial sign-off of ``psf_part-revb`` on the trial layout (layout checks, equivalence and
rtl) passed every check it ran, DRC and LVS included, with setup +0.169 ns and hold +0.057 ns
as 1.0. The top's passed all but DRC and LVS, which need the partition's own run, and the
rebuilt views, which were still those of 1.0.

Sign-off of both revisions
--------------------------

One ``make signoff RECORD=1`` on a fresh checkout of abe5a30 ran the two partitions side by side
(seven cores each), then the two tops (four each) beside the own checks of both revisions.

=========  =============  ============  =================================================
run        configuration  verdict       notes
=========  =============  ============  =================================================
part-11    psf_part       PASS (30)     release 1.0, figures as its release run
part-b1    psf_part-revb  PASS (30)     frozen 10 of 10, 34 nets routed again, setup
                                        +0.169 ns, hold +0.057 ns, 51.21 mW, drop 0.068%
top-10     psf_top        PASS (30)     release 1.0, figures as its release run
top-b1     psf_top-revb   FAIL          lvs and routing, below
=========  =============  ============  =================================================

top-b1 found one short::

    fail shorts: 1 shorts: VSS [ANTENNA_1/VSS (2702.16, 277.83)] with scan_in[2] [ANTENNA_6/A (831.12, 1.89)] with scan_in[3] [ANTENNA_7/A (2756.40, 1.89)]
    fail rules/Short/Metal5: 42 in build/signoff/psf_top-revb/routing/violations.txt: VSS and res_data[12] at 701.050 0.840 um, ...

The Metal5 patches under the moved TopVia1 vias reach y = 0.94 um, and 18 signal nets run along
the south edge on Metal5 at y = 0.84 um and 1.26 um across them. The trial had only checked the
grid and the router's own report, which does not see special wires drawn after the route. The
top's ECO now makes the supply change first, walks every signal net's wire for a Metal5 segment
within 0.42 um of a patch, and routes those nets again with the change list's nets (25 nets in
all). Afterwards no Metal5 signal wire lies within 0.31 um of a patch (wire half-width and
spacing), and the router's DRC report is empty.

top-b2 signed off revision B's top again with ``--record`` on commit aabbfbf, on a copy of the
run's build folder: the copy of the tree was written again, the partition's outputs kept (its
GDS checked equal to the one part-b1 signed off, since the partition's stage is unchanged in
effect), and the top's ECO, finishing and views rebuilt. It ended SIGNOFF PASS with 32 checks: frozen
7 of 7, 28 nets routed again, DRC, LVS and routing clean, setup +0.508 ns, hold +0.035 ns,
214.55 mW, drop 0.928% (VSS) and 0.532% (VDD), views equal to the committed ones. Its figures
went into ``runs/signoff.csv`` with those of part-11, part-b1 and top-10.
