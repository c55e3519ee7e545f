Top power grid, partition mutants and the full sign-off
=======================================================

The top's static drop was the last timing-independent miss of run top-2 (1.82% against 1.0%),
and the partition's mutation check caught 23 of 30 mutants against 85%. Both were fixed, and
then ``make signoff`` ran once on a fresh checkout of commit d97ace6, which builds both levels
from the RTL and runs the whole sign-off of each level and the project's own checks.

Top grid (route-7, commit f0daefd)
----------------------------------

The drop report of top-2 showed where the current went. The partitions draw their current at
the middle of their TopMetal1 pins, and those pins do carry current north and south, but the
top's TopMetal1 stops one row short of every partition. The only paths from the taps' straps
into the partitions' pins were therefore the three channels, whose single TopMetal1 pairs
carried 13 mA each into the straps at the partitions' south edge::

  TopMetal1,1046.4800,306.4000,TopMetal2,1045.0000,306.4000,1.321e-02
  TopMetal1,2106.7700,306.4000,TopMetal2,2105.0000,306.4000,1.307e-02

The top's own cells in the north band dropped 13.4 mV near the channels, for the same reason.
Two TopMetal2 buses now lie across the partitions' edges, each over the ends of the top's
TopMetal1 straps and over the partitions' pins at once: a ground bus of 28 um on the south edge
and a supply bus of 12 um on the north edge, which is also the north strap of the supply taps.
The north ground taps move to a strap of 2.4 um at the die edge (y 2106.8 in
``signoff/psf_top.toml``). The sizes near the north edge follow from a rule of the grid
generator, that a strap's offset plus its width must lie inside the core.

Candidates were first compared in a scratch folder: the grid of the top-2 database was rebuilt
and solved with the layout tool's power grid solver, fed the instance powers and tap boxes that
run top-2 had used. Nothing of this probe is in the repository; sign-off judged the result.

==========================================  ===========  ===========
grid                                        VDD          VSS
==========================================  ===========  ===========
top-2 (straps only)                         21.8 mV      22.0 mV
ground bus on the south edge only           21.8 mV      6.0 mV
both buses                                  3.4 mV       6.1 mV
==========================================  ===========  ===========

The layout of the top then took 27 s from the grid to the GDS (route-7). Run grid-1
(``--only ir,grid,routing,lvs,antenna`` at commit f0daefd) gave 0.50% on VSS and 0.29% on VDD,
with ``grid``, ``routing`` and ``antenna`` passing and ``lvs`` as before. The project's
TopMetal2 spacing check passed (59 lines, the wide ones at least 5 um apart).

Partition mutants (commit d97ace6)
----------------------------------

A new vector set, ``edge``, puts the thresholds of pads 3 and 15 exactly on and beside window
energies, and gives pad 9 eight phases at scattered delays so that every ordered pair of phases
in a group of four meets as best and second best. The memory models now also flag a write
whose read enable is high. Of the seven survivors of part-3, the ones in the residual square,
the phase compare and the memories' read enables are now caught. ``tests/cases/README.rst``
lists the two that are left and why no port shows them.

Full sign-off from a clean checkout (part-4, top-3)
---------------------------------------------------

``make signoff`` ran on a fresh clone of commit d97ace6, with an empty home folder and the
machine's tools only. The layout of both levels took about four minutes from the RTL.

The partition's run (part-4) ended SIGNOFF OPEN with 27 checks passed. Its only open item is
the kit's global TopMetal2 density, which the partition's own GDS can't meet while its limits
stop its supply at TopMetal1::

  OPEN  drc          3 of 4 items passed, 1388 s
          fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

Setup is +0.169 ns, hold +0.056 ns, static drop 0.07%, mutants 93.3% (28 of 30) and control
mutants 100%, line coverage 99.6% and branch coverage 99.5%.

The top's run (top-3) passed 27 checks, among them setup (+0.485 ns on the partitions' views),
hold (+0.054 ns), static drop (0.50%), electrical, clocks, routing, antennas, gate-level
simulation, coverage (99.6% of lines, 99.3% of branches) and mutants (86.7%, control 95%). Its
``lvs`` and ``levels`` are open on the partition's TopMetal2 density, and its ``drc`` ended in
error after 7,111 s::

  ERROR drc          2 of 3 items passed, 7111 s
          error run: klayout exited with -9: ... see build/signoff/psf_top/drc/extra4.log

The density and well tables had passed (Activ 35.45%, Metal2 38.34%, TopMetal1 37.91%,
TopMetal2 47.41%). The sign-off command ran the kit's decks side by side, the six extra rule
decks among them, each taking 8 to 14 GB over the whole die, and the kernel killed five of them
and the front-end deck for lack of memory on this machine (47 GB); a CI run on the same machine
also ran during part of that time. The same had happened, unseen, to the extra decks of run
top-2, which were stopped before they ended. Leaving the extra rules out is no way round it:
the setting applies only above 10,000 cells, and the top counts its own 5,646, so a ``drc`` run
with it (drc-2, commit 38a1ea4) started all six extra decks again and was stopped before memory
ran out; commit bfe1b1f takes the setting back. ``make signoff`` now gives the top's run three
cores, so that at most three decks run at once (about 36 GB at their peaks seen here). That run
has not been made yet, and the top's DRC below the density and well tables is not known.

The project's own checks in the same ``make signoff`` all passed: floorplan, scan, spares and
decap at both levels; router DRC and slack after detailed routing; flat timing in every mode at
both corners (setup +0.117 ns, hold +0.048 ns, clk insertion 2.875 ns and register skew
0.522 ns at the slow corner, every memory 0.25 to 0.36 ns ahead of its registers); equivalence
of both final netlists; the strict antenna deck on the merged top GDS (20 minutes, no
violation); scan shift through all 60 chains of the top; the self-test, fault-injection and TAP
runs on the routed netlists; and the four-state reset check. ``make signoff`` took 180 minutes
and ended with an error, from the top's ``drc``.

Not run
-------

The top's DRC has not run to its end on any layout so far. A second, accidental start of
``make signoff`` in the working copy ran the partition's sign-off again and part of the top's,
and was stopped; its figures were not used.
