Design review
=============

The architecture was reviewed against the block owner's requirements before design work
started, by working concrete cases through it. Each fault found is listed below with its fix,
which the specification carries, and the test or run that covers it. Cases C1 to C5 come from a
second review of the interface and floorplan details added after the first. Cases T1 to T6 come
from a review of the top's row layout, worked from the requirements and the new floorplan section
alone before the layout was judged, with the figures the layout then gave. Cases B1 to B7 come
from a review of revision B, worked from the requirements, the revision B section of the
specification with its interface rows, and the plan of the metal-only change (spare cells, change
lists, routed lengths, the register's clock, reset and scan) before the layout was signed off.
Cases E1 to E10 come from a review of the release 2.0 power plan (specification, section Release
2.0 power plan), worked from the requirements, the specification and the interface
specification alone before any RTL changed. The plan was then fixed as the specification now
gives it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 33 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - An amplitude byte of 255 is bin 31 with fraction 7, and interpolating toward bin 32 reads
       the next pad's bin 0 (pad 15 wraps to pad 0), so saturated pulses get a small pulse's
       walk.
     - misses a target
     - Amplitude bytes 248 to 255 take bin 31 without interpolation. Odd bins take two reads.
     - bench run test=mixed, which streams the walk set (amplitude bytes 247 to 255 and odd
       bins on pads 3 and 15); test=walk runs it alone
   * - O2
     - A burst of 128 windows into an empty partition holds the single port of ``u_wbuf`` for
       512 cycles, so the loader starves and the engine falls to about 32 cycles a result.
     - misses a target
     - The loader's reads go first and ``in_ready`` is low in those cycles.
     - bench run test=burst (clean-pulse rate through the burst)
   * - O3
     - Strict alternation of writes and reads on ``u_rbuf`` gives one result every other cycle,
       and a long ``res_ready`` stall drains in 400 cycles instead of 170.
     - risk
     - Read in every cycle without a pending write, with a one-word holding register for writes.
       One word a cycle, with a gap at each write.
     - bench run test=results (four results at once, drain after a long stall)
   * - L1
     - ``ring_rst_n`` falls just after the request rises. The core has seen the request, but
       cleared address and data registers turn it into a write of zero to register 0.
     - blocks sign-off
     - Held operation, address and data registers, and the SRAM-facing registers, have no reset.
       ``A_MEN`` and ``A_BIST_MEN`` are forced low by the synchronized reset.
     - bench run test=reset (each reset in every cycle of a write handshake, then a read-back)
   * - L2
     - Starting MBIST under traffic changes ``A_BIST_EN`` next to functional accesses, and
       queued pattern data is fitted and sent as results.
     - misses a target
     - Quiet state under ``bist_run``, ``A_BIST_EN`` changes only with both enables low a cycle
       on each side, queues emptied, tables reloaded, one clock net per macro.
     - bench run test=mbist (started and aborted under traffic, assertion on the
       ``A_BIST_EN`` rule)
   * - L3
     - With ``trst_n`` released through a synchronizer, the TAP misses the first ``tck`` edges
       and the standard sequence to Shift-IR ends in the wrong state. TDO has no enable.
     - misses a target
     - ``trst_n`` resets the TAP directly and is timed against ``tck``. ``tdo_en`` is added.
     - bench run test=tap (Shift-IR from the first edge, IDCODE, ``tdo_en`` in every state)
   * - L4
     - A fault found only by the last read sets ``fail`` with ``done``, and separately
       synchronized bits can show done a ``tck`` edge before fail, reading as a pass.
     - risk
     - ``done`` rises after every fail bit is final, and fail bits are captured as data
       qualified by the synchronized done.
     - bench run test=mbist_fault (fault planted at the last read of the last element)
   * - B1
     - All logic in a column beside the macros needs 85% row density, and eight lanes need about
       1,230 um of band under a 784 um pin edge.
     - blocks sign-off
     - Logic bands span the full partition width, with an engine band of about 870 um.
     - first placement run (utilization and congestion map)
   * - B2
     - Partitions flush with the north edge leave the 264 digitizer ports without a top buffer,
       and the nearest top rows are 2,000 um away.
     - blocks sign-off
     - A 15 um band of top rows along the north edge holds the port buffers, and the die is
       widened to about 4,530 um.
     - top placement and electrical check
   * - B3
     - The 512x64 read path has about 0.46 ns of slack at zero skew, lost to a late macro clock,
       and input hold of up to 1.05 ns needs about two delay cells a pin.
     - risk
     - Each SRAM's clock leads its own registers by 0.2 to 0.4 ns on the same leaf, and the
       pin-facing bands reserve room for one delay cell a pin.
     - flat SRAM timing after the clock tree (lead and hold-cell count at both corners)
   * - C1
     - MBIST starts after a header and one sample beat. When it ends, the partition takes the
       digitizer's remaining sample beats as a header, and every later window is misframed.
     - misses a target
     - The beat count is kept through MBIST and the rest of the cut window is discarded. After
       ``rst_n`` the digitizer restarts at a header.
     - bench run test=mbist (MBIST started mid-window), bench run test=reset
   * - C2
     - A ring write arrives while the partition's core is in reset. The request is lost, or the
       next frame overwrites the held registers while the old request is still pending.
     - blocks sign-off
     - A node refuses a frame while its request is pending or its core is in reset, leaves the
       held registers unchanged and sets REFUSED in the forwarded header.
     - bench run test=ring, bench run test=reset
   * - C3
     - A register or memory read has no slot on the ring in which its data can return.
     - blocks sign-off
     - COLLECT frame with a DONE bit, read data from a ``ring_clk`` register, and a minimum
       wait of 32 ``ring_clk`` cycles from the read.
     - bench run test=ring
   * - C4
     - MBIST is started while ``res_ready`` is low. The engine waits to push a result that
       cannot leave, so the functional enables never fall and MBIST never starts.
     - blocks sign-off
     - ``bist_run`` aborts the fit in flight and drops its result, the queues are emptied, and
       MBIST starts once the functional enables are low.
     - bench run test=mbist (started with results backed up)
   * - C5
     - ``u_wbuf`` and ``u_tpl_a`` back to back form a 382 x 785 um area without rows, whose
       middle is more than 150 um from any spare cell.
     - blocks sign-off
     - Powered rows between ``u_wbuf`` and ``u_tpl_a`` (and between ``u_tpl_b`` and
       ``u_walk``) hold spare clusters at most 200 um apart.
     - spare-cell coverage check
   * - T1
     - ``u_rbuf`` has 348 signal pins on its south edge, on Metal2 about 2.24 um apart. If its
       write path, self-test drivers and read compare sit in the logic block east of it, 220 to
       350 nets cross into the 13 rows of the access band, which give about 234 tracks.
     - risk
     - The placement puts the self-test drivers, masks and read registers in the access band
       under their pins, and the rows stop one row short of the macro, which keeps its pin edge
       free for access. The first layout still ended one track over after the repairs, at the
       corner where the block's nets turn into the band, so the logic block now starts 20 um
       east of the macro's keep-out.
     - top global route: 0 tracks over at the first route and after repairs (route check)
   * - T2
     - Across the strip the two south bands are 275 um apart, so a point in the middle of the
       strip is 137 um from either, and clusters along the bands must stand close together.
     - risk
     - Clusters are placed for a reach of 140 um (116 clusters).
     - spare-cell coverage check: farthest point 140 um
   * - T3
     - The three channels between the partitions hold no top rows, so their middle is about
       900 um from the top's nearest cluster.
     - note
     - No change: the channels carry only the power grid and routes, and no cell, so there is
       nothing in them that a metal-only change could need a spare for. The spare-cell reach is
       counted over the strip and the north band, as before.
     - spare-cell coverage check (the partitions' band, channels included, is left out)
   * - T4
     - The utilization of 61.9% holds by construction, since the logic block's east end is
       solved from the target, and it hides that the top's whole area is about 20% filled.
     - note
     - The specification gives all three figures (61.9% of rows and ``u_rbuf``, 43.3% of rows
       by cells alone, about 20% of the top's area) and why the die is this size. The
       floorplan check holds the first to 62% within 1.5 points.
     - floorplan check
   * - T5
     - Row pieces 63.84 um long are fed only if a TopMetal1 pair (12 um of every 50.4 um or so)
       crosses them, a margin of 1.44 um.
     - risk
     - No change: the strap pitch follows the partition pitch (50.49 um here) and the grid is
       checked for every rail piece.
     - the power grid check at placement: every shape of VDD and VSS connected
   * - T6
     - The spare table, the access band and the gap above ``u_rbuf`` were stated from the
       estimates or the plan's minimum, not the floorplan.
     - note
     - The specification now gives the floorplan's figures (116 clusters and 696 cells at the
       top, a gap of 39.24 um).
     - floorplan check
   * - B1
     - The longest net of the partition's change runs 900 um into a buffer's gate, and a metal-only
       change cannot add an antenna diode.
     - risk
     - The ECO stage checks antennas after its detailed route and the ECO route check fails on
       any violation. None was found, since the router's layer changes break the long runs.
     - ECO route check (antennas 0); sign-off antenna check of ``psf_part-revb``
   * - B2
     - The path from ``out_ready`` through three spare buffers to the new register might not
       keep its trial margin of +0.610 ns under the sign-off derates, and the plan gave no slew
       for the 900 um stretch. The plan also gave the route as 1.3 mm where its four nets add up
       to 1.5 mm.
     - risk
     - The trial figure is already with the sign-off constraints (5% derates, 0.23 ns
       uncertainty) on the filled, extracted layout. The stretch's driver sees 0.147 pF and a
       slew of 0.93 ns, inside the kit's limits. The integration notes give 1.5 mm.
     - sign-off timing and electrical checks of ``psf_part-revb``
   * - B3
     - The register's reset and clock nets were chosen by distance, so a reset that also fires
       in self-test, or a gated leaf, could clear the flag or miss a result.
     - risk
     - The reset net is one that the planner finds equal, by simulating the netlist, to the
       reset of ``ctrl_enable``, and its loads include ``u_cfg.tpl_req_a``. The planner now takes
       only a leaf that reaches the clock port through buffers alone (``clknet_leaf_370_clk``
       does).
     - ``make eco-plan``; equivalence of ``psf_part-revb`` (the register's reset is compared)
   * - B4
     - The top's change cuts TopMetal1 shapes that have nothing to do with the new ID.
     - note
     - No change: the block owner asked for the cut in the same revision, since it is a
       metal-only change too. The top's drop, DRC and LEF are judged again.
     - sign-off IR, DRC and rebuilt views of ``psf_top-revb``
   * - B5
     - The read-visibility row seemed to stop short of its outcome.
     - note
     - No change: the row is complete in the interface specification. The review's copy had cut
       it.
     - testbench run ``unresolved``
   * - B6
     - The new register has another name than the RTL's, and the plan named no equivalence run,
       scan shift of the 537-flop chain, or new figures for the spare targets and map.
     - risk
     - The revision B sign-off proves the patched layout's netlist against the synthesized
       revision B netlist and against its RTL. The scan shift simulation runs on revision B's
       netlists, the floorplan check counts only unused spares, and the spare map marks the used
       ones.
     - equivalence and rtl checks of ``psf_part-revb``; scan shift check; floorplan check
   * - B7
     - The path from the ID read select through 348 um of net to the top's read data registers
       had no figure.
     - risk
     - The top's sign-off times it with the rest.
     - sign-off timing of ``psf_top-revb``
   * - E1
     - With eight lanes, which the Throughput section still allows, every correlation step uses
       all eight phases, so a read that enables one macro leaves half the lanes with stale words.
     - fault
     - The split follows the number of halves: with one half every read enables both macros.
       The design is built with four lanes.
     - the testbench's runs at four lanes (``make bench``, sign-off bench); eight lanes is not
       built or run
   * - E2
     - A configuration read of a template memory would return ``pin_a``'s last engine word if
       the read data came from the gated pin registers.
     - note
     - No change: the template port captures a configuration read in its own registers, on
       the configuration read, and P1 leaves them as they are. The plan's case table now says
       so.
     - testbench runs that read templates back over the ring (sign-off bench)
   * - E3
     - A pin gate one cycle early, or the macro decode one cycle late, loses the last word of a
       burst or sends the step-14 read to the wrong macro. Every such error falls on k = 0,
       14 or 15, or on a first word, which a test with templates that are zero there would not
       see.
     - risk
     - The specification gives the cycle of each request and gate (pin gate in the cycle after
       the read). The testbench's templates are nonzero at k = 0 (phases 0 to 3), 14 and 15,
       and differ between phases, shapes and pads, and every result is compared with the
       reference model.
     - testbench runs ``clean``, ``workload``, ``mixed`` and the others (sign-off bench, RTL and
       netlist)
   * - E4
     - If ``bist_men`` sat with the operation registers, which have no reset, ``rst_n`` in
       mid-March would leave it high and the next run could open the port with ``A_BIST_MEN``
       high.
     - note
     - ``bist_men`` is a sequencer register with the asynchronous reset, on the sequencer's
       gate, so ``rst_n`` drops it at once. ``bist_en`` is reset at the next clk edge, after the
       macro has sampled both enables low, and the sequencer's gate stays open while it is high.
       The case table names both.
     - testbench run ``bist_reset`` (``rst_n`` in mid-March with RUN held, on the RTL and the
       final netlist); MBIST gate-level run on the final netlist
   * - E5
     - Registers at a macro's pins behind a gate can't share the macro's leaf, so the clock
       lead of 0.2 to 0.4 ns that the read path needs rests on two branches.
     - risk
     - The flow sets the memories' leads after the tree against the registers at their pins,
       gated or not, as it did for the gated ``pin_a`` and ``pin_b`` of 1.1, and sign-off times
       every macro path at both corners.
     - sign-off timing at both levels; flat timing
   * - E6
     - Four partitions that just meet 43.5 mW with the top at 8.9 mW give 182.9 mW, over the
       block's 182.3 mW goal.
     - note
     - Both goals are checked, each at its own level. The expected figures (about 40 and 170
       mW) meet both.
     - ``power_mw`` goals of both levels' sign-off
   * - E7
     - An obstruction over the whole partition on every layer would keep the top's grid out of
       the partitions.
     - note
     - No change: the partition's abstract obstructs Metal1 to TopMetal1 only, as in 1.1, and
       the die-sized obstruction the plan asks for is the top's hand-off abstract. The plan's
       floorplan paragraph now says so.
     - top's flow and sign-off (supplies connected, LVS); die extent check of both levels
   * - E8
     - One attempt at the partition's global-route overflow is fewer than the three that the
       requirements ask for before a miss is listed.
     - note
     - The miss was listed after 27 attempts in release 1.0. The new layout gets one more at
       the cause, recorded with its figures.
     - route check; run record of the attempt
   * - E9
     - A one-row core margin at the top's south edge seemed to take a row from the 37.8 um gap
       over ``u_rbuf``, and the north ground strap had to move.
     - note
     - No change: only the edge band's rows move up, ``u_rbuf`` and the partitions keep their
       places, and the north straps stay where they were.
     - floorplan check; sign-off DRC (TM2.bR) and IR of the top
   * - E10
     - The enable budget left out the uncertainty and OCV, and the MBIST ``run`` comes from a
       register near the partition's south pins.
     - note
     - The budget is written out in the specification. The sign-off's timing checks every
       gate's enable in every mode.
     - sign-off timing at both levels
