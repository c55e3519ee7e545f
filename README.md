# Quemado-PSF

Quemado-PSF is the pileup-resolving pulse-timing back end of a 64-pad LGAD waveform-digitizer
readout chip, in IHP SG13G2 at 128 MHz. It takes 16-sample windows from the digitizer array to
the north, fits one pulse, or two when the residual exceeds the pad's threshold, against per-pad
templates at eight sub-sample phases, corrects both times for amplitude walk and sends one
64-bit result word per window to the serializer. It is built as four identical hardened
partitions (`psf_part`, `u_part0` to `u_part3`) under a shared top (`psf_top`), with 17 SRAMs.

![Finished top level](doc/layout_psf_top.png)

The picture is the finished top at commit 28d02d1 (run route-6): the four partitions in a row
under the north band of port buffers, `u_rbuf` in the south strip across the first channel, and
the TopMetal2 straps. The finished partition is in `doc/layout_psf_part.png`.

**Status: not signed off.** Both levels are routed, filled and merged into one GDS at full
size, and the whole sign-off has run at both levels. The partition's run ends SIGNOFF OPEN, with
its two misses on the pending list. The top's run passes timing, electrical, clocks, routing,
antennas, gate-level simulation, coverage and mutants, and misses static IR drop (1.8% against
1.0%); its LVS can't take the partitions as clean while their own run is OPEN, and its DRC had
not finished when these figures were taken (its density and well tables had, with no
violation). The RTL is frozen at commit 42cee86.

## Targets and results

Sign-off figures are from run part-3 (the partition, layout of commit 2b75d73, checked out at
526b238) and run top-2 (the top, layout of commit 28d02d1). Flat timing, clock and layout
figures are from the project's own checks on the layout of commit 28d02d1. Timing is at the
slow corner (1.08 V, 125 C) for setup and the fast corner for hold.

| target | specification | measured | where |
|---|---|---|---|
| core clock, setup | 7.8125 ns (128 MHz), every mode | +0.17 ns partition; top passes on the partition's views; +0.12 ns flat over the whole top | part-3, top-2; `make flat-timing` |
| hold | no violation, every mode | +0.056 ns partition; +0.044 ns flat | part-3; `make flat-timing` |
| clk insertion / skew | at most 5.1 ns / 0.7 ns over every sink, flat | 2.89 ns / 0.51 ns over the registers | `make flat-timing` |
| memory clock lead | 0.2 to 0.4 ns ahead of its registers | 0.25 to 0.36 ns, all 17 memories | `make flat-timing` |
| clean pulse rate | 144/L + 10 cycles | 46.00 cycles at L = 4 | bench `test=clean` |
| pileup pair | 4 (144/L + 10) cycles | 184.00 cycles at L = 4 | bench `test=workload` |
| cells per partition | about 28,000 | 32,850 (L = 4) | synth-l4 |
| cells in the top | about 16,000 | 5,646 | synth-l4 |
| partition utilization | 64% at the start | 64.1% at the floorplan, 69.2% finished | route-5 |
| top utilization | 62% at the start | 23.0% at the floorplan (**missed**, pending) | route-6 |
| channels between partitions | at most 30 um | 19.68 um | route-6 |
| outline | twice as wide as tall | 4221.60 x 2109.24 um, 8,904,368 um2 (2.001) | `doc/spec.rst` |
| scan chains | at most 600 flops | 536 (partition), 442 (top); all 74 shift as traced | `make scan-sim` |
| spare cells | at least 1%, every point within 150 um | 1.21%, 131 um (partition); 3.96%, 142 um (top) | `check_floorplan.py --final` |
| decap | at least 5% of partition rows | 5.10% (partition), 40.8% (top) | `check_floorplan.py --final` |
| static IR drop | 0.6% partition, 1.0% top | 0.07% partition; 1.82% top (**missed**, pending) | part-3, top-2 |
| DRC | clean | partition clean but its own TopMetal2 density (pending); top's density and wells clean (Activ 35.45%), rest not finished | part-3, top-2 |
| LVS, routing, antennas | clean | partition clean; top routing and antennas clean, LVS waits on the partition's PASS (pending) | part-3, top-2 |
| strict antenna deck | ratio at most 220 | no violation on the merged top GDS | `make antenna-check` |
| equivalence of the final netlists | proven | both levels equivalent | `make eqcheck` |
| MBIST and TAP on the final netlists | pass | pass | `make gls` |
| coverage, mutants | the limits' bars | coverage passes at both levels; mutants 23 of 30 at the partition (pending), pass at the top | part-3, top-2, CI |

Short excerpts of the sign-off reports are in `runs/signoff/`, and every run is in
`runs/runs.rst` with a record of what failed and why.

## What is closed and what is open

Closed:

- The specification (`doc/spec.rst`), with the outline at RTL freeze, the interface
  (`doc/interface.rst`) and the review table (`doc/design_review.rst`), with the reference
  model (`model/`) and its vectors (`tests/cases/`).
- The full RTL of both levels in `rtl/`, with `LANES` = 4, frozen at commit 42cee86.
- The self-checking testbench (`tb/psf_tb.sv`): ten runs, all passing on the RTL in Verilator
  and in the four-state simulator, and on the routed netlists in the sign-off command's
  gate-level runs.
- The layout flow of both levels to a routed, filled, merged GDS: constraints by mode,
  synthesis, floorplan, power grid, scan, spares, clock trees with the memories' clock lead,
  routing with antenna repair, decap, fill and the partition's views, one corner a session.
- The project's own checks, each seen to fail once on a bad input
  (`runs/2026-12-24-own-checks.rst`): floorplan, scan, spares and decap; router DRC and slack;
  flat timing and the clk budgets; equivalence; the strict antenna deck; scan shift through
  every chain; self-test and TAP on the routed netlists; the four-state reset check.
- CI (`make test`) takes both levels through detailed routing on a fresh checkout and passed
  there at commit 526b238 in 14 minutes.

Open, each in `signoff/pending`:

- The top's static IR drop, 1.82% against 1.0%: the top's grid feeds the middle of the die
  through thin TopMetal1 only. The grid is to be reworked.
- The top's starting utilization, 23.0% against 62%: the south strip must hold `u_rbuf` and its
  access band across the whole die width.
- The partition's mutants, 23 of 30 against 85%; the survivors need threshold-boundary vectors
  and checks on idle memory ports.
- The partition's own TopMetal2 density, which the top provides over the die.
- The top's LVS of the partitions, which needs the partition's run to say PASS.

Also open: global routing still ends with some overflow (6 tracks in the partition, 51 at the
top) before the detailed router clears it; the die's Activ density is 35.4%, just over the
kit's 35%, without active fill beyond decap.

## Using the repository

| command | what it does |
|---|---|
| `make synth` | synthesizes both levels into `build/NAME/synth.v` |
| `make place` | floorplan, power grid, scan, spares and placement of both levels |
| `make cts route gds` | clock trees, routing, finishing and the merged GDS of both levels |
| `make abstract pictures` | the partition's views for the top, and the layout pictures |
| `make bench` | the testbench's runs in Verilator |
| `make test` | the CI test: the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage` checks, its early constraint checks on each placed level, the layout of both levels through detailed routing, the floorplan, route, flat timing and equivalence checks, the four-state runs and the reset X check |
| `make signoff` | the whole sign-off of both levels, the partition first, then the project's own checks of the finished layouts |
| `make flat-timing eqcheck antenna-check scan-sim gls gls-xcheck` | the own checks one by one |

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
