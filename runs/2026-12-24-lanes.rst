First synthesis and the lane count
============================  ===============  ===============  =============
figure                        psf_part, L = 8  psf_part, L = 4  psf_top
============================  ===============  ===============  =============
cells                         44,096           32,850           5,646
cells without buffers, ties   43,195           31,812           5,268
registers                     7,899            7,132            1,544
standard-cell area um2        732,121          592,257          111,453
macro area um2                499,796          499,796          150,102
============================  ===============  ===============  =============

The partition figures at L = 4 and the top's are from the netlists of commit e3267f8, which
adds one register for the self-test request. The requirements estimate about 28,000
instances a partition. Four lanes come nearest it (32,850 against 44,096), so ``LANES`` is
set to 4 in ``psf_pkg``. A pass then takes 144/4 + 10 = 46 cycles, and the testbench
measures ``clean_cycles`` 46.00 and ``pair_cycles`` 184.00 with ``lanes`` 4, which is the
specification's throughput at that lane count. The eight-lane engine is still built and
tested by its unit bench, in case the size budget changes.

Registers are half of the partition's cell area (a scan flop is about 50 um2), and 2,048
of the eight-lane engine's flops hold the lanes' kept template points.

At 6,962 clk flops the partition needs 13 core chains of at most 536 flops, against the
limit of 600 and the plan of 560, so ``PART_CORE_CHAINS`` went from 11 to 13. The top's
1,374 scanned clk flops fit three chains of 441 or so.

The top has 5,646 cells against the estimate of 16,000. Its rows are set by the height of
the south strip around ``u_rbuf``, not by its logic, so its starting utilization is far
below the target of 62% (see the placement record).
