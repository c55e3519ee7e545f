First routed layouts and sign-off runs
======================================

Both levels were taken from the placed netlists through the clock trees, global and detailed
routing, antenna repair, decap, filler cells, metal fill and the GDS merge, and then through the
whole sign-off command. The layout of both levels takes about 90 s on eight threads. The whole
sign-off of the partition took 22 to 34 minutes, depending on what else ran on the machine.

First routes, commit abce723 (route-1)
--------------------------------------

Both levels routed with an empty router DRC report. The partition ended at +0.20 ns setup
(slow) and +0.04 ns hold (fast) after detailed routing, the top at +0.13 ns and +0.10 ns. The
first whole sign-off of the partition (sign-off run part-1) failed five checks:

- ``electrical``: 35 ports met logic with no buffer. Only the top buffered its ports.
- ``slack``: recovery in scan shift, -0.607 ns from ``rst_n`` to 64 flops, and setup -0.46 ns
  from ``rst_n`` to ``u_wbuf.u_mem/A_BIST_MEN``. With ``test_mode`` high the reset passes
  ``psf_reset_sync`` and reaches all 7,132 flops, which a 5 ns bound can't hold.
- ``gatesim``: the fault-injection run failed on both netlists. The sign-off command flattens
  the netlist and prefixes its instances (``u_part2.u_u_tpl_b.u_mem``), so the memory model no
  longer recognized ``+mbist_fault=u_part2.u_tpl_b``.
- ``drc``: global density of Metal1 to Metal5 (35%), the 800 um window coverage of Metal2 to
  Metal4 (25%) and TopMetal2 (25%)::

    fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
    fail rule/M2Fil.h: 7 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio
         for any 800.0 x 800.0 µm2 chip area [%]: 25.00'

  The flow's stock fill of 5 x 2 um shapes left Metal2 at 22%.
- ``record``: no row in ``runs/signoff.csv`` yet.

The flat timing check, first run on this layout, failed as well: ``u_wbuf`` was clocked only
0.04 ns ahead of its read-data registers, and flat recovery in shift mode was -3.3 ns.

Fixes: the partition buffers every port after the chains are stitched. In scan shift the reset
bound is 30 ns, since the tester holds the resets while it shifts. The memory models match a
fault's name piece by piece. Metal fill uses shapes from 1 to 5 um at 0.43 um spacing, within
the kit's filler rules. After the tree, each memory whose clock lands outside 0.25 to 0.35 ns
ahead of its registers moves up its branch of the tree to a better net.

Top repair stalled, second run (route-2)
----------------------------------------

With these fixes the top ended at -0.21 ns after routing. Repair on the global routes had spent
itself on ``scan_en`` into the top's ``ring_clk`` flops, where the layout constraints applied
the one-period bound between ``clk`` and ``ring_clk`` to an input timed against ``clk``::

  final |  0 |  71 |  10 |  0 |  0 | +0.0% | -0.277 | -40.9 | 170 | u_node.held_fields\[41\]$_DFFE_PP_/SCE

and left a reset recovery miss from ``u_reset_sync.stage2`` to ``u_result_fifo.entry[198]``
(-0.21 ns) behind it. The layout constraints now give ``scan_en`` a 16 ns bound into
``ring_clk`` flops (commit 377997f); sign-off holds ``scan_en`` constant in every mode, so this
touches only the flow. The top then routed at +0.49 ns (route-3).

Flat timing, third run (route-3)
--------------------------------

Flat timing across the hierarchy then failed on hold (-0.16 ns slow, -0.08 ns fast) from
``scan_in[1]`` to the top's first chain flop, on register skew (0.89 ns) and on ``u_tpl_a``'s
lead (0.11 ns). The top's registers sat at 2.83 to 2.92 ns against a median of 2.40 ns in the
partitions: the tree builder balances them with the partition model's latest clock tree path,
not with its registers' mean. The partition's view step now writes that mean (slow corner), and
the top's tree step takes buffers out of the chain that feeds only the top's registers until
they are within 0.1 ns of it::

  top registers: mean 2.733 ns, partitions' registers 2.331 ns, 11 buffers in the chain
  top registers: clkbuf_12_0_0_clk taken out, now 0.221 ns behind
  top registers: clkbuf_11_0_0_clk taken out, now 0.073 ns behind

The memory leads are measured again on the global routes, where ``u_tpl_a`` read 0.06 ns and
moved to 0.24 ns. With that (route-4, commit 783dc45), flat timing passed.

=============================  ===============  ===============  ===============
flat, slow corner              route-1          route-3          route-4
=============================  ===============  ===============  ===============
setup func / shift             +0.22 / -3.31    +0.14 / +1.59    +0.13 / +1.48
hold func                      +0.16            -0.16            +0.20
clk register skew              0.47             0.89             0.49
clk insertion                  2.79             2.92             2.75
least memory lead              0.04 (u_wbuf)    0.11 (u_tpl_a)   0.24 (u_tpl_a)
=============================  ===============  ===============  ===============

Second partition sign-off (part-2, layout of route-4)
-----------------------------------------------------

``electrical``, ``slack`` (setup +0.17 ns, hold +0.06 ns), ``clocks``, ``ir``, ``lvs``,
``routing`` and ``rtl`` passed. Three failures remained: the fault-injection run (the model fix
was committed after the run started), ``M2.j`` at 34.0% and ``TM2.c``. The partition's
TopMetal2 fill is taken off on purpose, because the top's straps and fill cross the partitions
there, so ``TM2.c`` is listed in ``signoff/pending``. Metal2 fill down to 1 um shapes brought
Metal2 to 35.3% (route-5, commit 2b75d73).

Density at the top
------------------

Measured on the merged top GDS of route-4, the die's Activ density was 34.9% against the kit's
global 35% (AFil.g), because the top's rows are three quarters empty and their filler cells
carry no Activ. The top now puts decap into 40.8% of its rows before detailed routing, which
gives 35.4%. That margin is small.

==========  ===================  ===================  =============
layer       partition, route-1   partition, route-5   top, route-5
==========  ===================  ===================  =============
Activ       36.0%                36.0%                35.4%
Metal1      32.7%                42.9%                44.0%
Metal2      21.9%                35.3%                38.3%
Metal3      25.9%                37.3%                39.6%
Metal4      27.6%                42.4%                45.0%
Metal5      31.4%                53.0%                53.2%
TopMetal2   0.0%                 0.0%                 46.6%
==========  ===================  ===================  =============

These densities come from a merge of drawn and filler shapes over the cell's bounding box,
measured by a script in a scratch folder; the sign-off command's ``drc`` check is the judge.

Not done in these runs
----------------------

Global routing still reports some overflow after its last pass (6 tracks in the partition, 43
at the top, no edge short of tracks), and the flow goes on to detailed routing, which ends with
no violation at both levels. Active fill beyond decap was not added to the GDS.

Third partition sign-off and the top (part-3, route-6, top-2)
-------------------------------------------------------------

The partition's third run, on the layout of route-5, ended SIGNOFF OPEN: 26 checks passed, and
the two that didn't are listed in ``signoff/pending``, the mutants (23 of 30) and ``TM2.c``.
Setup is +0.17 ns, hold +0.056 ns, static IR drop 0.07%, and the gate-level fault-injection run
now passes on both netlists. The memory models' new check that an enabled port reads or writes
did not catch the ``walk_men`` mutant after all: the walk port's read enable is the inverse of
its write enable, so one of the two is always high.

The top's first run (top-1, layout of route-5) found ``scan_out[0]``, ``[1]`` and ``[3]`` driven
straight from a flop, since the top's chains are stitched after its port buffers. It was stopped
during its DRC step, so that the partition could be signed off first, which the top's ``lvs`` and
``levels`` checks need. The top now buffers its own scan ports after stitching. Flat timing of
that layout then missed recovery at a partition's reset synchronizer by 0.04 ns, because both
levels had taken the whole 5 ns spread of ``rst_n``; the top now keeps 4 ns up to the partition
pins (route-6, commit 28d02d1), and flat setup is +0.12 ns.

The top's second run (top-2, layout of route-6) passed setup, hold, electrical, clocks and the
top's mutants, and failed static IR drop::

  FAIL  ir           0 of 2 items passed, 907 s
          fail drop/VDD: 1.8185 % (at most 1), 21.8 mV at u_part3 (3696.96, 1190.7)
          fail drop/VSS: 1.8323 % (at most 1), 22 mV at u_part0 (522.2, 1190.7)

The top-1 run had passed IR while the partition had no passing run of its own, so the
partitions' current was probably not in it. With the partitions' current, the worst points are
their pins at mid-height. The six taps a rail sit on the TopMetal2 straps nearest the long edges,
and the current climbs to the middle of the die only through the partitions' 2.2 um TopMetal1
pins and one TopMetal1 pair in each channel. A trial with 16 um TopMetal2 straps and 6 um
TopMetal1 pairs moved the straps so that the partitions lost their connection to VDD
(PSM-0069), and was dropped. The miss is listed in ``signoff/pending``; the grid needs rework,
for example TopMetal2 straps that run from edge to edge between the partitions' pins.
