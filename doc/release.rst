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

Release 1.0 misses the clk skew budget of the specification (section Clock tree), which counts
every sink of ``clk``, the memories' clock pins included: the spread is 0.788 ns at the slow
corner against 0.7 ns. The project's clock check of that time judged the registers alone
(0.505 ns) and passed, so the release was signed off without this figure. The check now judges
every sink.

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

Release 1.1
===========

Release 1.1 of the pulse-timing back end is commit 8092d8d. It is revision B of the block: release
1.0 with the partition's STATUS[9] UNRESOLVED flag and the top's ID 0x0000_0000_5053_4602, made
as a metal-only change on the spare cells of the 1.0 layout. Its commit also builds release
1.0: there ``make`` builds 1.0 in ``build/`` from the unpatched RTL, and revision B in
``build/revb`` from ``eco/revb.patch``.

What changed from 1.0
---------------------

- Function (specification and interface specification, revision B): STATUS[9] UNRESOLVED is set
  when the partition sends a result with flags[1] = 1, holds through later results, and is
  cleared by a write to CTRL with bit 1 (CLEAR_UNRESOLVED) set or by ``rst_n``; a set wins over
  a clear in the same cycle. The top's ID reads 0x0000_0000_5053_4602. The RTL, the model and
  the testbench change by ``eco/revb.patch``; the bench's new run ``unresolved`` and new checks
  in six other runs each fail on one of the 18 wrong-RTL patches in ``eco/faults`` (now
  ``tests/faults``, applied to the mainline by ``make faults``).
- Partition layout: 13 spare cells in 6 clusters take the new logic. The STATUS[9] register is a
  spare scan flop, clocked from the ungated clock-tree leaf of its scan neighbour, reset like
  the CTRL enable register, and stitched into the eighth scan chain (537 flops). 34 nets are
  routed again.
- Top layout: one spare cluster (tie, mux, NOR2, inverter) gives the ID's new bit. The TopMetal1
  VSS straps are cut back to the die and the bottom rail's 83 TopVia1 vias move 0.63 um up into
  it; the 18 south-edge nets that the longer Metal5 patches under them crossed are routed again,
  28 nets in all.
- Masks that differ from 1.0: Metal1 to Metal5 and Via1 to Via4 at both levels, TopMetal1 and
  TopVia1 at the top. No cell is added, removed or moved, and the base layers and the TopMetal2
  fill are those of 1.0.
- Hand-off: the mode SDCs stand alone (port delays as values measured on the final layout, one
  file per mode and corner) and a clean timer session reads them; the views under ``views/`` are
  revision B's, with the LEF obstruction at 0.22 um below the die instead of 0.63 um and the
  spare map marking the 16 cells that revision B uses.

The integration notes, section Revision B, give the change lists, the ECO stage and the spare
cells used.

Frozen figures
--------------

Each level's revision B configuration holds the finished layout to the 1.0 layout that the flow
rebuilds, in its ``[frozen]`` table, and sets goals of at most 0 on cells added, removed and
moved. From the release run:

=============  ============  =====================  ==============
configuration  frozen items  cells added / removed  nets routed
                             / resized / moved      again
=============  ============  =====================  ==============
psf_part-revb  10 of 10      0 / 0 / 0 / 0          34
psf_top-revb   7 of 7        0 / 0 / 0 / 0          28
=============  ============  =====================  ==============

The partition's frozen clock tree excepts two cells (``frozen.except``): the spare flop, which
now holds STATUS[9] on a leaf of the 1.0 tree, and the buffer that tied its clock pin low in 1.0
and no longer reaches a clock pin.

Verdicts
--------

One ``make signoff`` without recording and one ``make handoff`` ran on a fresh checkout of
8092d8d with an empty ``build/`` (runs part-12, top-11, part-b2 and top-b3; 85 minutes for the
sign-off with four cores for each top). ``make signoff`` signs off release 1.0 and revision B
together.

=============  =======================  ===================================================
level          verdict                  main figures
=============  =======================  ===================================================
psf_part       SIGNOFF PASS, 30 checks  setup +0.169 ns, hold +0.056 ns, 51.21 mW, drop
               (release 1.0)            0.068%, mutants 29 of 30
psf_part-revb  SIGNOFF PASS, 31 checks  setup +0.169 ns, hold +0.057 ns, 51.22 mW, drop
               (release 1.1)            0.068%, mutants 28 of 30
psf_top        SIGNOFF PASS, 31 checks  setup +0.508 ns, hold +0.035 ns, 214.52 mW for the
               (release 1.0)            block, drop 0.93%, mutants 26 of 30
psf_top-revb   SIGNOFF PASS, 33 checks  setup +0.508 ns, hold +0.035 ns, 214.55 mW for the
               (release 1.1)            block, drop 0.93%, mutants 26 of 30
=============  =======================  ===================================================

The record check held each level's main figures to those of the recording runs part-11,
part-b1, top-10 and top-b2 (26 of 26 at each partition, 29 of 29 at each top), and revision B's
top found the committed views equal to the rebuilt ones (5 of 5). The 1.0 top has one check
fewer than in its own release run because the committed views are now revision B's, so its
configuration lists none to rebuild. Every own check of both revisions passed in the same run:
floorplan, scan, spares and decap, the route check of 1.0 and the ECO route check of revision
B, flat timing and the clock budgets (setup +0.117 ns, hold +0.037 ns for both), equivalence of
the final netlists, the strict antenna deck, the Metal1 pin grid, the hand-off models against
the routed layout (worst 9 ps), the stand-alone SDCs read in a clean session, scan shift
through all 60 chains (longest 536 in 1.0, 537 in revision B), self-test and TAP on the routed
netlists, the four-state reset check, and the change lists held to their generator.

The runs were made with ``signoff run`` without ``--release``, as in release 1.0. With
``--release`` the command leaves out the kit's extra DRC rules on designs of over 10,000 cells;
this run ran them (six extra decks at each level) and they passed.

The partition's mutation figure differs between the two revisions by one mutant, the ``active``
flag of ``u_tpl_b``'s March engine: in part-12 the sign-off command's proof showed that it
changes no output and it was replaced, while in part-b2 that proof did not finish within its
limit and it counts as a survivor, beside ``hold_high_load``. ``tests/cases/README.rst``
explains both.

Listed miss
-----------

Unchanged from 1.0: the partition's global routing ends 6 tracks over the adjusted capacity at
the first route and 7 after the repairs (``signoff/pending``, row
``psf_part_global_route_overflow``); revision B keeps the 1.0 routes and routes only its own
nets again. The margins stay thin: the top's static drop is 0.93% against its 1.0% share, and
its hold slack at the fast corner is +0.035 ns. Release 1.1 keeps 1.0's clock tree, so it misses
the clk skew budget in the same way (0.788 ns over every sink at the slow corner against 0.7 ns).

Weaknesses of the hand-off views that remain: the LEF obstruction starts 0.22 um below the die
(the bottom row's VSS rail and its vias on Metal1 to Metal5, which a metal-only change can't
move); each level has one SPEF for both corners; the Liberty models leave out the reset bounds
that the constraints set with ``-to``.

To rebuild release 1.1, check out 8092d8d with an empty ``build/`` and run ``make signoff`` and
``make handoff``. To rebuild release 1.0, check out 3f85541 the same way, or run ``make`` in
that commit's tree, which builds 1.0 in ``build/`` beside revision B.

Release 2.0
===========

Release 2.0 of the pulse-timing back end is commit 425ee09. It has revision B's function, registers
and identifiers (ID 0x0000_0000_5053_4602, IDCODE 0x1505_3001), on a new layout of both levels
that draws 35.08 mW a partition and 149.16 mW for the block over the sustained pileup workload,
against 51.22 and 214.55 mW in release 1.1.

What changed from 1.1
---------------------

- Source: revision B's RTL, model, testbench and run list are the mainline's, and ``make``
  builds them in ``build/`` with no patched copy. The testbench is release 1.1's.
- RTL (specification, section Release 2.0 power plan): each engine read enables only the
  template memory whose word the lanes take (P1), and clock gates stop the self-test engines
  (P2), the output FIFO's words (P3) and the walk unit's registers (P4) while they hold. Every
  result word, register and port cycle is as in 1.1, and the testbench's twelve runs pass
  unchanged on the RTL and the final netlists.
- Layout: both levels are laid out anew with the same outlines. The partition's memory read
  registers sit at the memories' pins, the memory clock leads are measured again on the
  extracted layout, the top's rows keep inside the die, and the scan chains start on ungated
  registers (``runs/2026-12-26-release-2.0-layout.rst``).
- Hand-off: the views under ``views/`` are new. The LEF obstruction is exactly the outline (it
  started 0.22 um below the south edge in 1.0 and 1.1), and 324 of the 482 pins moved, so the
  pin and spare maps must be taken again. The integration notes give the new port timing.

Power
-----

From the power checks of release 1.1's release run (part-b2, top-b3) and of release 2.0's
recording run (part-14, top-13) (mW):

===================================  ===========  ===========  ===========  ===========
group                                partition    partition    top's own    top's own
                                     1.1          2.0          1.1          2.0
===================================  ===========  ===========  ===========  ===========
total                                51.22        35.08        9.69         8.84
internal                             41.82        27.28        7.99         7.25
switching                            9.38         7.78         1.70         1.59
leakage                              0.016        0.016        0.010        0.010
clock network                        9.49         6.31         2.91         2.88
registers                            23.61        17.02        6.70         5.88
logic                                5.03         4.97         0.05         0.05
memories                             13.08        6.78         0.03         0.03
**block** (four partitions and top)  **214.55**   **149.16**
static drop                          0.068%       0.050%       0.93% (VSS)  0.64% (VSS)
===================================  ===========  ===========  ===========  ===========

The partition's savings by change are in the run record of the layout: the template reads
(P1) 7.13 mW, the self-test engines (P2) 3.18 mW, the output FIFO (P3) 1.33 mW, the walk unit
(P4) 1.35 mW, and the clock network that the new gates stop 3.23 mW.

Verdicts
--------

One ``make signoff RECORD=1`` ran on a fresh checkout of 5e7e8af with an empty ``build/`` (runs
part-14 and top-13; 60 minutes for the flow, the partition's sign-off and the own checks, and
48 for the top's sign-off with four cores, which was started again by hand in the same checkout,
as ``runs/runs.rst`` says).

The release run, one ``make signoff`` without recording and one ``make handoff`` on a fresh
checkout of 425ee09 with an empty ``build/`` (runs part-15 and top-14, 85 minutes for the
sign-off with four cores for the top), ended SIGNOFF PASS at both levels (30 and 32
checks), with the record check holding every main figure to the recording run's (26 of 26 at the
partition, all at the top), the committed views equal to the rebuilt ones, and every own check
passing again. Its figures equal those below.

=========  =======================  ===================================================
level      verdict                  main figures
=========  =======================  ===================================================
psf_part   SIGNOFF PASS, 29 checks  setup +0.304 ns, hold +0.058 ns, 35.08 mW, drop
                                    0.050%, mutants 28 of 30
psf_top    SIGNOFF PASS, 31 checks  setup +0.286 ns, hold +0.070 ns, 149.16 mW for the
                                    block, drop 0.64%, mutants 27 of 30
=========  =======================  ===================================================

The run recorded each level's main figures into ``runs/signoff.csv``, and the top found the
committed views equal to the rebuilt ones (5 of 5). Both power goals are met (``goals``). Every
own check passed in the same run: floorplan (starting utilization 63.8% and 61.9%), scan, spares
and decap, routing with the two listed overflows, flat timing and the clock budgets (setup
+0.344 ns, hold +0.046 ns, insertion 3.012 ns, skew 0.401 ns over the registers, memory leads
0.251 to 0.358 ns; the spread over every sink, which the specification's budget counts, was
0.696 ns, and 0.684 ns with the corner parasitics that release 2.1 applies),
the die extent of both levels, equivalence of the final netlists, the strict antenna deck, the
Metal1 pin grid, the hand-off models against the routed layout (worst 11 ps), the
stand-alone SDCs read in a clean session, scan shift through all 60 chains (longest 536),
self-test and TAP on the routed netlists, and the four-state reset check. The runs used
``signoff run`` without ``--release``, as for 1.0 and 1.1, and the kit's extra DRC decks ran
and passed at both levels.

Listed items
------------

- ``psf_part_global_route_overflow``: the partition's global routing ends 13 tracks over the
  adjusted capacity at the first route and 13 after the repairs (6 and 7 in 1.1), on Metal2 in
  the passage east of the memory stack; the detailed router ends with no violation. One more
  attempt for 2.0 (half density and a lower Metal2 reserve in the passage) made it worse.
- ``psf_top_global_route_overflow``: the top's global routing ends 0 tracks over at the first
  route and 6 after the repairs, on Metal3 at the east end of ``u_rbuf``'s access band, new in
  this layout, whose rows now keep a row from the south edge; the detailed router ends with no
  violation. Six attempts are recorded.

The two overflows are rows of ``signoff/pending``. Three gaps of the testbench are listed here
and in the README; no check fails on them, so they are not rows there:

- The eight-lane branch of the template read split has no run (design review, case E1).
- The March engines' hold branches are reached only in scan shift under the new gates, so
  coverage lists two branches as uncovered.
- A control mutant that stops ``u_part0``'s walk-table March engine from comparing survives (19
  of 20 control mutants), because the testbench plants a self-test fault only in ``u_part2``'s
  ``u_tpl_b``.

The testbench is release 1.1's and was not changed during this work; these gaps wait for its
next change. Weaknesses of the views that remain: each level has one SPEF for both corners,
and the Liberty models leave out the reset bounds that the constraints set with ``-to``. The
wrong-RTL patches in ``tests/faults`` were not run again for 2.0.

Release 2.0 has three faults at its ports, which release 2.1 repairs (section Release 2.1):
fragments of frames cut by the release of ``ring_rst_n`` on ``ring_out``, ``A_BIST_EN`` falling
with the enables when ``rst_n`` is asserted during MBIST, and memory frames during MBIST that
are completed without an access.

To rebuild release 2.0, check out its commit with an empty ``build/`` and run ``make signoff``
and ``make handoff``.

Release 2.1
===========

Release 2.1 of the pulse-timing back end is commit dc337cc. It repairs three faults at the ports
of release 2.0, restores two of the project's own checks to the specification's figures, and
lays out both levels anew. Its ports, registers, identifiers and result words are release 2.0's.

What changed from 2.0
---------------------

- Ring after ``ring_rst_n``: the rest of a frame cut by the release came back on ``ring_out``
  from a data byte, and node 0 passed a header at the third ``ring_clk`` edge after the release
  on unmarked without taking it. Every node now forwards nothing until it has seen a cycle with
  valid low, so a header counts from the fourth edge at every node and an earlier frame is lost
  whole (specification, section Resets in the middle of a crossing, row reset release).
- ``rst_n`` during MBIST: the March engines cleared ``bist_en`` with ``bist_men`` on the
  asynchronous reset, so each macro's ``A_BIST_EN`` fell together with its enables. It now
  falls at the first ``clk`` edge of the reset (specification, section Memory BIST).
- Memory frames during MBIST: the template port and walk unit granted configuration accesses
  that the blocked macro enables never made. The requests now wait for the end of MBIST
  (interface specification, section Requests that meet).
- The testbench has three new runs, ``ring_release``, ``bist_reset`` and ``bist_access``, each
  of which fails on release 2.0's RTL. They are extra benches of the sign-off configurations,
  since design.json holds twelve runs at most.
- The clock check judges the skew over every ``clk`` sink, the memories' clock pins included,
  against 0.7 ns at both corners, as the specification counts it. Flat timing, the partition's
  timing views, the hand-off Liberty models and the views check take each level's parasitics
  scaled by 1.12 at the slow corner and 0.88 at the fast, as each level's sign-off does.
- The layout of both levels is new, with no flow setting changed, and so are the views.

Verdicts
--------

One ``make signoff RECORD=1`` ran on a fresh checkout of a8cab3d with an empty ``build/`` (runs
part-16 and top-15, 171 minutes with four cores for the top's sign-off). The release commit
adds only the recorded figures, the report excerpts, the pictures and the documents to a8cab3d,
so its design, flow, configurations and views are the ones that ran. No second run without
recording was made on the release commit.

=========  =======================  ===================================================
level      verdict                  main figures
=========  =======================  ===================================================
psf_part   SIGNOFF PASS, 29 checks  setup +0.447 ns, hold +0.075 ns, 35.40 mW, drop
                                    0.047%, mutants 28 of 30
psf_top    SIGNOFF PASS, 31 checks  setup +0.408 ns, hold +0.087 ns, 150.36 mW for the
                                    block, drop 0.65%, mutants 27 of 30
=========  =======================  ===================================================

The run recorded each level's main figures into ``runs/signoff.csv``, and the top found the
committed views equal to the rebuilt ones (5 of 5). Both power goals are met. Every own check
passed in the same run: floorplan (starting utilization 63.8% and 61.9%), scan, spares and
decap, routing with the partition's listed overflow and none at the top, flat timing and the
clock budgets with the corner parasitics (setup +0.228 ns, hold +0.044 ns, insertion 2.988 ns,
skew over every sink 0.545 ns at the slow corner and 0.233 ns at the fast, memory leads 0.278
to 0.359 ns), the die extent of both levels, equivalence of the final netlists, the strict
antenna deck, the Metal1 pin grid, the hand-off models against the routed layout (worst 15
ps), the stand-alone SDCs read in a clean session, scan shift through all 60 chains, self-test,
TAP and the three new runs on the routed netlists, and the four-state reset check.

Listed items
------------

- ``psf_part_global_route_overflow``: the partition's global routing ends 2 tracks over the
  adjusted capacity at the first route and 3 after the repairs, on Metal2 in the engine band,
  and the detailed router ends with no violation. The top's overflow of release 2.0 is gone in
  this layout, and its row with it.

Gaps of the testbench, listed here and in the README, on which no check fails:

- The eight-lane branch of the template read split has no run (design review, case E1).
- The March engines' hold branches are reached only in scan shift, so coverage lists two
  branches as uncovered.
- The testbench plants a self-test fault only in ``u_part2``'s ``u_tpl_b``, so the control mutant that stops ``u_part0``'s walk-table March engine from
  comparing survives (19 of 20 control mutants).
- A walk-table configuration grant in the cycle before the partition's registered
  ``bist_run`` rises has no run; the mask on ``bist_run`` covers it by construction.

Weaknesses of the views that remain: each level hands off one nominal SPEF, which a chip flow
scales as sign-off does; the stand-alone SDCs' port delays are measured with the nominal
parasitics; the Liberty models leave out the reset bounds that the constraints set with
``-to``. The wrong-RTL patches in ``tests/faults`` were not run again.

To rebuild release 2.1, check out its commit with an empty ``build/`` and run ``make signoff``
and ``make handoff``.
