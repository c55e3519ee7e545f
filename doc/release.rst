Release 1.0
===========

Release 1.0 of the pulse-timing back end is commit 3f85541. It holds the RTL of both levels
(frozen at commit 42cee86), the testbench, the constraints by mode, the layout flow of both
levels from synthesis to the merged GDS with its ECO stage, the sign-off configurations and the
hand-off views of ``psf_top``. Its layout is that of commit dc74034, whose closing sign-off
recorded the figures in ``runs/signoff.csv``.

Verdicts
--------

One ``make signoff`` without recording and one ``make handoff`` ran on a fresh checkout of
3f85541 with an empty ``build/`` (runs part-10 and top-9, 76 minutes).

=========  =======================  ===================================================
level      verdict                  main figures
=========  =======================  ===================================================
psf_part   SIGNOFF PASS, 30 checks  setup +0.169 ns, hold +0.056 ns, 51.21 mW, drop 0.068%
psf_top    SIGNOFF PASS, 32 checks  setup +0.508 ns, hold +0.035 ns, 214.52 mW for the
                                    block, drop 0.93%
=========  =======================  ===================================================

The sign-off command's record check compared each level's main figures with those recorded
by the closing run and found them all within 2% (26 of 26 figures at the partition, 29 of 29
at the top), and the committed hand-off views equal to the rebuilt ones (5 of 5). Every own
check of the project passed in the same run: floorplan, scan, spares and decap, route, flat
timing and the clock budgets, equivalence of the final netlists, the strict antenna deck, the Metal1 pin grid, the hand-off
models against the routed layout, scan shift through all 60 chains, self-test and TAP on the
routed netlists, and the four-state reset check.

Listed miss
-----------

Global routing of the partition ends 6 tracks over the adjusted capacity at the first route and
7 after the repairs, all on Metal2 in gcells that the memories' edges cut beside and above
``u_tpl_b``, each with free tracks, and the detailed router then ends with no violation. 27
layout trials did not reach zero, and the outline is fixed since RTL freeze
(``signoff/pending``, row ``psf_part_global_route_overflow``).

Two targets are met with little margin: the top's static drop is 0.93% against its share of 1.0%
at the sustained power, and its hold slack at the fast corner is +0.035 ns.

Hand-off views
--------------

``make handoff`` writes ``build/handoff/``: the merged GDS, the LEF abstract of ``psf_top``,
its Liberty models at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, the final
netlists of both levels, one SPEF a level (the kit's extraction rules hold a single model), the
constraints of the three modes and the pin and spare maps. The LEF, both Liberty files and the
two maps are committed under ``views/``; the top's sign-off rebuilds them and requires them
equal. The integration notes describe each view and its weaknesses: the LEF obstruction
reaches 0.63 um below the die's south edge, one SPEF serves both corners, and the models leave
out the reset bounds that the constraints set with ``-to``.

To rebuild the release from its commit, check it out with an empty ``build/`` and run ``make
signoff`` and ``make handoff``; the tools are those that ``tools/README.rst`` names.

Release 1.1 (in preparation)
============================

Release 1.1 will be revision B: release 1.0 with the partition's STATUS[9] UNRESOLVED flag and
the top's ID 0x0000_0000_5053_4602, made as a metal-only change on the spare cells of the 1.0
layout, with the top's supply shapes moved inside the die and the hand-off SDCs standing alone.
The integration notes, section Revision B, give the change, the spare cells and the masks that
differ from 1.0. Release 1.0 stays rebuildable from the same tree: ``make`` builds it in
``build/`` from the unpatched RTL, and revision B in ``build/revb`` from ``eco/revb.patch``.

What has run
------------

One ``make signoff RECORD=1`` on a fresh checkout of abe5a30 signed off both revisions together
(runs part-11, top-10, part-b1, top-b1). Release 1.0 passed at both levels with the figures of
its release run. Revision B's partition passed (30 checks, frozen 10 of 10, no cell added,
removed or moved, 34 nets routed again). Revision B's top failed LVS and routing on one short
between VSS and the Metal5 wires of two south-edge nets, which the longer Metal5 patches under
the moved vias crossed. Commit aabbfbf routes such nets again, and revision B's top was signed
off again on it (top-b2): SIGNOFF PASS, 32 checks, frozen 7 of
7, no cell added, removed or moved, 28 nets routed again, setup +0.508 ns, hold +0.035 ns, 214.55
mW for the block, drop 0.93%, the committed views equal to the rebuilt ones (5 of 5). Every
own check of revision B passed on the layouts of part-b1 and top-b2.

Still to do
-----------

The release run of 1.1: a fresh checkout of the release commit with an empty ``build/``, ``make
signoff`` without recording and ``make handoff``, with both revisions passing at both levels and
every own check passing. The listed miss and the weaknesses of release 1.0 stand, apart from the
TopMetal1 shapes and the SDCs, which revision B mends; the LEF obstruction now starts 0.22 um
below the die instead of 0.63 um.
