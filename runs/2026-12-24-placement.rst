First placements
================

Both levels were floorplanned and placed from the synthesized netlists, with scan flops
swapped in after the floorplan, chains stitched by location after global placement, and
spare clusters added.

Eight lanes, commit 038527e
---------------------------

The partition placed at -0.78 ns (TNS -0.94 ns) and the top at -0.59 ns. The worst
partition path ran from the ``bist_run`` pin on the south edge through logic straight to
``in_ready`` on the north edge, about 1.9 mm, which the port budgets (2.0 ns in, 4.3 ns
out) left 1.28 ns for. A second path, ``in_valid`` to the window queue's count, missed by
0.16 ns. Register-to-register paths met, with +0.04 ns at an SRAM read capture.

Fix: ``bist_run`` is registered once at the partition's south edge, and every unit,
``in_ready`` and the memory enables included, takes the registered copy, so the order of
events is unchanged. Its input budget went back to 4.0 ns like the other south-edge pins.

Four lanes, first run, commit 42cee86
-------------------------------------

The partition placed at -1.03 ns (TNS -28.07 ns). The worst endpoints were recovery checks
from the core reset synchronizer's output to flops all over the partition::

  u_core_reset.stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)        0.315
  ... 47 buffers and inverters added by placement repair ...
  u_win_in.queue_head[0]$_DFFE_PP0P_/RESET_B               8.308
  library recovery time                                    -0.306
  slack (VIOLATED)                                         -1.031

The reset net reaches about 7,000 flops, and the timing-driven placer and design repair
had buffered it into a long chain rather than a tree. The placement step ran only design
repair, so nothing went back to timing.

Fix: placement now runs setup repair after design repair, at both levels.

Four lanes, second run, commit e3267f8
--------------------------------------

=======================  =======================  =======================
figure                   psf_part                 psf_top
=======================  =======================  =======================
outline um               1040.64 x 1806.84        4221.60 x 2109.24
utilization at plan      64.1% of the core        23.0% of rows, u_rbuf
utilization placed       66.5% of the core        24.6% of rows, u_rbuf
WNS / TNS                +0.15 / 0.00 ns          +0.33 / 0.00 ns
clk chains               13, at most 536 flops    3, at most 442 flops
ring_clk chains          1, 170 flops             1, 170 flops
spare clusters           84, 1.31%, 130 um        62, 4.77%, 142 um
run time, place          3.6 s                    2.6 s
=======================  =======================  =======================

The spare figures give the clusters, their share of the instances and the farthest point of
the core from a cluster.

The top's die is twice as wide as tall (aspect 2.001) with a south strip of 287.28 um.
The floorplan check passes at both levels. The top's utilization misses the 62% target
and is listed as pending: the strip must hold ``u_rbuf`` (191 um tall) and its access band
across the whole die width, and the top's own logic is a third of the estimate.

Not run yet: clock tree, global and detailed routing, extraction. A global route of the
eight-lane placements from a scratch script, not kept in the flow, gave an overflow of 17
in the partition and 151 in the top (mostly Metal3 at the east end of ``u_rbuf``); it is
not a result of this flow.
