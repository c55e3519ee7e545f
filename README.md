# Quemado-PSF

Quemado-PSF is the pileup-resolving pulse-timing back end of a 64-pad LGAD waveform-digitizer
readout chip, in IHP SG13G2 at 128 MHz. It takes 16-sample windows from the digitizer array to
the north, fits one pulse, or two when the residual exceeds the pad's threshold, against per-pad
templates at eight sub-sample phases, corrects both times for amplitude walk and sends one
64-bit result word per window to the serializer. It is built as four identical hardened
partitions (`psf_part`, `u_part0` to `u_part3`) under a shared top (`psf_top`), with 17 SRAMs.

![Finished top level](doc/layout_psf_top.png)

The picture is the finished top of runs top-5 and top-6 (commits 2b32c87 and 8e5fc87, whose layouts are the same; the picture drawn at f0daefd,
run route-7, is the same file): the four partitions in a row
under the north band of port buffers, `u_rbuf` in the south strip across the first channel, the
TopMetal2 straps, and the ground and supply buses across the partitions' south and north edges.
The finished partition is in `doc/layout_psf_part.png`.

**Status: not signed off.** Both levels are routed, filled and merged into one GDS at full
size. `make signoff` ran on a fresh checkout of commit 8e5fc87 and produced the whole sign-off
report of each level and the project's own checks (runs part-7 and top-6, with the same figures
as runs part-6 and top-5 on commit 2b32c87). The partition's run
ends SIGNOFF OPEN, and its one open item is the kit's global TopMetal2 density, which its own
GDS can't meet while its limits stop its supply at TopMetal1. The top's run (top-6, four cores, 251 minutes for the whole `make
signoff`) ends SIGNOFF OPEN with 27 checks passed, among them timing, electrical, clocks,
routing, antennas, static IR drop, gate-level simulation, coverage, mutants and every DRC deck
of the kit but one rule. That rule, `metal1_pin_Offgrid`, marks only the kit's memories inside
the partitions, which the sign-off command reads as drawn there although it takes the kit's
memories as black boxes everywhere else. It is pending as a fault of the command, and an own
check of the Metal1 pin grid stands in for it. Run top-6 tried the rule again and found the
same 14,336 markers. The top's LVS of the partitions waits on the
partition's density item. All of the project's own checks passed in that run. The route check
now also reads the global-route overflow: the partition's global routing ends 6 to 7 tracks
over the adjusted capacity before the detailed router clears it, a listed miss after 27 layout
trials. The RTL is frozen at commit 42cee86.

## Targets and results

Sign-off figures are from runs part-7 and top-6, both made by one `make signoff` on a fresh
checkout of commit 8e5fc87, and equal to those of runs part-6 and top-5 on commit 2b32c87. Flat timing, clock, layout and the other own figures are from the
same `make signoff`. Timing is at the slow corner (1.08 V, 125 C) for setup and the fast corner
for hold.

| target | specification | measured | where |
|---|---|---|---|
| core clock, setup | 7.8125 ns (128 MHz), every mode | +0.169 ns partition; +0.489 ns top on the partitions' views; +0.117 ns flat over the whole top | part-7, top-6; `make flat-timing` |
| hold | no violation, every mode | +0.056 ns partition; +0.071 ns top; +0.043 ns flat | part-7, top-6; `make flat-timing` |
| clk insertion / skew | at most 5.1 ns / 0.7 ns over every sink, flat | 2.873 ns / 0.520 ns over the registers | `make flat-timing` |
| memory clock lead | 0.2 to 0.4 ns ahead of its registers | 0.25 to 0.36 ns, all 17 memories | `make flat-timing` |
| clean pulse rate | 144/L + 10 cycles | 46.00 cycles at L = 4 | part-7, bench `test=clean` |
| pileup pair | 4 (144/L + 10) cycles | 184.00 cycles at L = 4 | part-7, bench `test=workload` |
| cells per partition | about 28,000 | 32,850 (L = 4) | part-7 |
| cells in the top | about 16,000 | 5,646 | top-6 |
| partition utilization | 64% at the start | 64.1% at the floorplan, 69.5% placed | `check_floorplan.py --final` |
| top utilization | 62% at the start | 23.0% at the floorplan (**missed**, pending) | `check_floorplan.py --final` |
| channels between partitions | at most 30 um | 19.68 um | `check_floorplan.py --final` |
| outline | twice as wide as tall | 4221.60 x 2109.24 um, 8,904,368 um2 (2.001) | `doc/spec.rst` |
| scan chains | at most 600 flops | 536 (partition), 442 (top); all 60 of the top shift as traced | `make scan-sim` |
| spare cells | at least 1%, every point within 150 um | 1.21%, 130 um (partition); 3.90%, 142 um (top) | `check_floorplan.py --final` |
| decap | at least 5% of partition rows | 5.10% (partition), 40.8% (top) | `check_floorplan.py --final` |
| static IR drop | 0.6% partition, 1.0% top | 0.07% partition; 0.50% top (VSS; VDD 0.29%) | part-7, top-6 |
| DRC | clean | partition clean but its own TopMetal2 density (pending); top clean in all ten decks (density: Activ 36.09%, TopMetal2 47.41%) but `metal1_pin_Offgrid`, whose 14,336 markers all lie inside the kit's memories in the partitions (pending, a fault of the command) | part-7, top-6 |
| Activ density | 35% to 55% of the die | 36.20% partition, 36.09% top, with 0.16% and 0.51% of Activ fill | part-7, top-6 (density deck) |
| Metal1 pins on the 5 nm grid, outside the kit's memories | no pin off the grid | 1,590,122 pins, none off the grid | `make offgrid-check` on the GDS of 8e5fc87 |
| LVS, routing, antennas | clean | partition clean; top routing and antennas clean, LVS of the partitions waits on the partition's density item (pending) | part-7, top-6 |
| global-route overflow | none before detailed routing | partition 6 tracks at the first route, 7 after the repairs, all with free tracks (pending); top none; the detailed router ends with no violation at both levels | route-10 (commit 8e5fc87); `scripts/check_route.py` in its `make signoff` |
| strict antenna deck | ratio at most 220 | no violation on the merged top GDS | `make antenna-check` |
| equivalence of the final netlists | proven | both levels equivalent | `make eqcheck` |
| MBIST and TAP on the final netlists | pass | pass, with fault injection | `make gls` |
| coverage, mutants | the limits' bars | lines 99.6%, branches 99.5% (partition); mutants 96.7% partition, 86.7% top; control mutants 100% at both levels | part-7, top-6; control at the top mut-6 (commit 9681e6e) |

Short excerpts of the sign-off reports are in `runs/signoff/`, and every run is in
`runs/runs.rst` with a record of what failed and why.

## What is closed and what is open

Closed:

- The specification (`doc/spec.rst`), with the outline at RTL freeze, the interface
  (`doc/interface.rst`) and the review table (`doc/design_review.rst`), with the reference
  model (`model/`) and its vectors (`tests/cases/`).
- The full RTL of both levels in `rtl/`, with `LANES` = 4, frozen at commit 42cee86.
- The self-checking testbench (`tb/psf_tb.sv`): eleven runs, all passing on the RTL in
  Verilator and in the four-state simulator (CI at commit 9681e6e), and ten of them on the
  routed netlists in the sign-off command's gate-level runs of top-6, before the eleventh,
  `backup`, was added. Its mutation check catches 29 of 30 at the partition and 26 of 30 at
  the top (part-7, top-6), and every control mutant at the partition (part-7) and, with
  `backup`, at the top (mut-6). The survivors change nothing at the ports
  (`tests/cases/README.rst`).
- The layout flow of both levels to a routed, filled, merged GDS: constraints by mode,
  synthesis, floorplan, power grid, scan, spares, clock trees with the memories' clock lead,
  routing with antenna repair, decap, metal fill in the database, Activ fill in the GDS
  (`runs/2026-12-25-active-fill-and-passage.rst`) and the partition's views, one corner a
  session.
- The top's power grid, with buses across the partitions' edges: static drop 0.50% against
  1.0%.
- The project's own checks, each seen to fail once on a bad input
  (`runs/2026-12-24-own-checks.rst`, the pin grid in `runs/2026-12-25-overflow-and-top-drc.rst`
  and the global-route overflow in `runs/2026-12-25-passage-placement-trials.rst`): floorplan,
  scan, spares and decap; global-route overflow, router DRC and slack; flat timing and the clk
  budgets; equivalence; the strict antenna deck; the Metal1 pin grid outside the kit's
  memories; scan shift through every chain; self-test and TAP on the routed netlists; the
  four-state reset check.
- CI (`make test`) takes both levels through detailed routing on a fresh checkout and passed
  there at commit 8e5fc87 in 13 minutes, and at commit 9681e6e in 11 minutes.

Open, each in `signoff/pending`:

- The partition's own TopMetal2 density (`TM2.c`). The partition's limits ask for the kit's
  density rules and also stop its supply at TopMetal1, while the top's straps, buses and fill
  cover the partitions on TopMetal2. The top's run reads TopMetal2 over the whole die.
- The top's LVS of the partitions, which takes a partition as clean only once the partition's
  own DRC and LVS pass; it waits on the row above. The top's other 11 LVS items pass.
- The top's starting utilization, 23.0% against 62%: the south strip must hold `u_rbuf` and its
  access band across the whole die width.
- The top's DRC rule `metal1_pin_Offgrid`, a fault of the sign-off command: it reads the kit's
  memories inside the partitions as drawn, and all 14,336 markers lie inside them. The kit's
  memory layout has Metal1 pins off the 5 nm grid. `make offgrid-check` stands in for the rule
  on everything else, and passes.
- The partition's global-route overflow (`psf_part_global_route_overflow`): 6 tracks over the
  adjusted capacity at the first route and 7 after the repairs, before the detailed router
  ends with no violation. They lie in gcells that the memories' edges cut beside and above
  `u_tpl_b`, where the whole cross-section of the passage east of the memory stack is full, and
  the router finds free tracks on all of them. 27 layout trials on up to two placement draws
  each (grid, clock roots, band heights, memory offsets, layer margins, placement fences and
  density, and `u_tpl_b` north of `u_tpl_a`) did not reach zero, and the spread between draws is
  larger than any gain (`runs/2026-12-25-active-fill-and-passage.rst`,
  `runs/2026-12-25-passage-placement-trials.rst`). The outline is fixed since RTL freeze. The
  route check (`scripts/check_route.py`) fails on any overflow that the pending list does not
  name; the top's global routing ends with none.

## Using the repository

| command | what it does |
|---|---|
| `make synth` | synthesizes both levels into `build/NAME/synth.v` |
| `make place` | floorplan, power grid, scan, spares and placement of both levels |
| `make cts route gds` | clock trees, routing, finishing and the merged GDS of both levels |
| `make abstract pictures` | the partition's views for the top, and the layout pictures |
| `make bench` | the testbench's runs in Verilator |
| `make test` | the CI test: the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks, its early constraint checks on each placed level, the layout of both levels through detailed routing, the floorplan, route, flat timing and equivalence checks, the four-state runs and the reset X check |
| `make signoff` | the whole sign-off of both levels, the partition first, then the top's beside the project's own checks of the finished layouts; the top's run gets `SIGNOFF_CORES_psf_top` cores (3; runs top-5 and top-6 had 4, with 48 GB of swap beside 47 GB of memory), and nothing else should run beside it |
| `make flat-timing eqcheck antenna-check offgrid-check scan-sim gls gls-xcheck` | the own checks one by one |

`make test` is the test command, and `.ci/run` calls it. The tools that the project needs are
the `signoff` command (the project's sign-off), the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, Verilator, OpenROAD, KLayout and Python 3.
Make `build/` a link to a folder outside the checkout if you want results to survive a fresh
clone; CI starts with an empty one.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, with `psf_pkg` holding the lane count and chain counts |
| `tb/` | the top-level testbench and the SRAM macro models it and sign-off simulate |
| `tests/cases/` | vectors generated by `model/gen_cases.py`; `tests/unit/` the unit benches |
| `model/` | the bit-exact reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts (Tcl, OpenROAD commands) by level and stage |
| `tools/` | the tool layer: synthesis script, make includes, tool notes |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, interface, review table, integration notes and pictures |
