Release 2.1
===========

Release 2.0 had three faults at its ports, and two of the project's own checks were weaker than
the specification's figures. We mended the RTL, added a run to the testbench for each fault,
restored the two checks, and laid out both levels anew. All figures below are from commit
a8cab3d or its working tree, on this machine, with the flow at eight threads.

Faults and runs
---------------

Each run was written against the specification's rule before the mend and run on release
2.0's RTL, where it failed, and then on the mended RTL, where it passed (Verilator, seed 1).

=============  =====================================================  ============  =========
run            on release 2.0's RTL                                   mended RTL    wall time
=============  =====================================================  ============  =========
ring_release   20 errors: 9 or 10 bytes of a cut frame return from    BENCH PASS    1.6 s
               a data byte, node 0 passes a read at r1 + 2 on
               unmarked and never makes it
bist_reset     the memory models' A_BIST_EN check fires in all 17     BENCH PASS    4.6 s
               macros at the assertion of ``rst_n``
bist_access    8 errors: accepted writes never made, reads after      BENCH PASS    1.6 s
               done returning the macro's last output
=============  =====================================================  ============  =========

``ring_release`` releases ``ring_rst_n`` 3, 14, 26 and 37 ns after a ``ring_clk`` edge and
compares every byte of ``ring_out`` with its edge. ``bist_reset`` draws its reset point from 500
to 5,000 clk cycles into the March: the walk tables' March of 256 words ends after about 5,130
cycles, and with the report's range of 500 to 8,500 the default seed fell after it, where only
13 macros saw the reset. ``bist_access`` sends a MEM_WRITE to ``u_tpl_a`` and one to
``u_walk``, two MEM_READs and a REG_READ during the March and a MEM_READ after done with RUN
still 1, and checks every accepted access after RUN = 0. Seeds 2 to 9 of ``bist_reset``, 2 to
7 of ``bist_access`` and 2 to 4 of ``ring_release`` also pass on the mended RTL.

The mends:

- Ring node: a register ``aligned`` is cleared by the node's reset and set by the first cycle
  with valid low, and ``ring_out_valid`` takes ``ring_in_valid`` only once it is set. Every node
  then agrees that a header counts from the fourth edge after the release. The node's header
  logic is unchanged, so node 0 still refuses an access frame at that edge, until its
  core-ready synchronizer shows 1 an edge later.
- March engine: ``bist_en`` left the sequencer's asynchronous reset for a synchronous one, and
  the sequencer's gate stays open while it is high. It falls at the first clk edge of the
  reset, at which the macro samples both enables low.
- Partition: the configuration requests to the template port and the walk unit are masked with
  ``port_block``, and the walk unit's also with ``bist_run``, one cycle ahead, because its
  macro enable is registered.

The twelve runs of design.json pass on the mended RTL unchanged. The sign-off command allows
twelve runs there, so the three new runs are listed as extra benches of the same testbench in
both sign-off configurations, where they count for mutants and coverage, and ``make bench`` and
the gate-level runs on the routed netlists take them as well.

Not reached by a run: a walk-table grant in the very cycle before ``bist_request`` rises. The
ring's handshake and the TAP's RUN cross into ``clk`` on their own, so the testbench can't place
the two in one cycle without reaching inside the design. The mask on ``bist_run`` covers that
cycle by construction. The existing ``reset`` run still sees the leading bytes of frames that
had already left on ``ring_out`` when ``ring_rst_n`` was asserted, as before the mend. The
interface specification now says so.

Corner parasitics and the clock budget
--------------------------------------

Sign-off scales each level's nominal extraction by 1.12 at the slow corner and 0.88 at the fast.
``flow/corner_spef.py`` now writes each level's SPEF for each corner by changing its capacitance
unit line, and flat timing, the partition's timing views, the top's hand-off Liberty models and
the views check read them. Reading the nominal SPEF this way reproduced the old in-session
extraction within 20 fs over the slow view, and a net's wire capacitance reads exactly 1.12 and
0.88 times nominal in the timer.

The clock check now judges the spread over every clk sink, the 17 memory clock pins included,
against 0.7 ns at both corners. It fails on release 2.0's flat report with one memory pin moved
30 ps earlier (0.727 ns), which the old check passed at 0.401 ns.

On release 2.0's layout (commit ec5f397 rebuilt here, equal to release 2.0's figures):

================================  =================  =================
flat timing                       nominal            corner parasitics
================================  =================  =================
setup, slow                       +0.344 ns          +0.180 ns
hold, fast                        +0.046 ns          +0.054 ns
clk insertion, slow / fast        3.012 / 1.270 ns   3.113 / 1.232 ns
spread over all sinks, slow/fast  0.696 / 0.258 ns   0.684 / 0.271 ns
registers only, slow / fast       0.401 / 0.156 ns   0.387 / 0.169 ns
================================  =================  =================

Release 2.0 met the budget by 4 to 16 ps. Releases 1.0 and 1.1 have 0.788 ns over all sinks at
the slow corner (their integration notes), so they miss it.

Layout
------

The partition's layout changed with the RTL alone, and the top's with the partition's new
views. The flow ran with no setting changed.

===========================================  ==================  ==================
figure                                       release 2.0         release 2.1
===========================================  ==================  ==================
partition cells after synthesis              32,142              32,194
partition overflow, first / repaired         13 / 13 tracks      2 / 3 tracks
top overflow, first / repaired               0 / 6 tracks        0 / 0
flat setup, slow (corner parasitics)         +0.180 ns           +0.228 ns
flat hold, fast (corner parasitics)          +0.054 ns           +0.044 ns
clk insertion, slow / fast                   3.113 / 1.232 ns    2.988 / 1.217 ns
spread over all sinks, slow / fast           0.684 / 0.271 ns    0.545 / 0.233 ns
memory leads, slow                           0.257 to 0.363 ns   0.278 to 0.359 ns
===========================================  ==================  ==================

The top's access band routed with no overflow in this layout, so its pending row is removed.
The partition's three tracks lie on Metal2 in the engine band and at one gcell near the south
band, each with free tracks, and the detailed router ends clean. No trial against them was
made.

Sign-off
--------

One ``make signoff RECORD=1`` ran on a fresh checkout of a8cab3d with an empty ``build/`` (runs
part-16 and top-15). The partition ended SIGNOFF PASS (29 checks) after 48 minutes: setup
+0.447 ns, hold +0.075 ns, 35.40 mW, drop 0.047%, mutants 28 of 30 (90% by the design's own
runs alone), control 20 of 20, lines 99.6% and branches 99.0% (the two March hold branches
still uncovered). The top ended SIGNOFF PASS (31
checks) after 124 minutes with four cores: setup +0.408 ns, hold +0.087 ns, 150.36 mW for the
block (8.77 mW in its own cells), drop 0.65% (VSS) and 0.37% (VDD), mutants 27 of 30, control
19 of 20 (the same survivor as in release 2.0, the walk-table March engine of ``u_part0`` that
never compares), lines 99.7% and branches 98.9%. The committed views equalled the rebuilt ones
(5 of 5), and both power goals are met. Every own check of the same run passed: floorplan,
scan, spares and decap, routing with the partition's listed overflow, flat timing and the clock
budgets above, the die extent, equivalence of the final netlists, the strict antenna deck (no
violation, 22 minutes), the Metal1 pin grid, the views (worst 15 ps, ``dig2_ready`` at the slow
corner), the stand-alone SDCs in a clean session (fast hold +0.052 ns), scan shift through all
60 chains (longest 536, the ring chains now 171 flops with the new alignment register), the
gate-level runs ``tap``, ``mbist``, ``mbist_fault``, ``ring_release``, ``bist_reset`` and
``bist_access`` on the routed netlists, and the four-state reset check.

The run took 171 minutes, against 85 for release 2.0's release run on the machine before. The
partition's equivalence check took 772 s against 345 s with the same settings, and the top's
bench and mutation checks, which now build and run three more runs, ended after 100 and 118
minutes. The cause of the slower equivalence check was not looked into.

Not run for release 2.1: ``make faults`` (the wrong-RTL patches were last run against release
1.1's registers), and no trial against the partition's overflow.
