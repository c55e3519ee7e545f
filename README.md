# Quemado-PSF

Quemado-PSF is the pileup-resolving pulse-timing back end of a 64-pad LGAD waveform-digitizer
readout chip, in IHP SG13G2 at 128 MHz. It takes 16-sample windows from the digitizer array to
the north, fits one pulse, or two when the residual exceeds the pad's threshold, against per-pad
templates at eight sub-sample phases, corrects both times for amplitude walk and sends one
64-bit result word per window to the serializer. It is built as four identical hardened
partitions (`psf_part`, `u_part0` to `u_part3`) under a shared top (`psf_top`), with 17 SRAMs.

![Placed top level](doc/layout_psf_top.png)

The picture is the placed top at commit e3267f8: the four partitions in a row under the north
band of port buffers, and `u_rbuf` in the south strip across the first channel. The placed
partition is in `doc/layout_psf_part.png`.

**Status: not signed off.** Both levels are synthesized and placed at full size, and the
testbench passes. Clock trees, routing, fill, GDS and the full sign-off run are still open.

## Targets and results

Figures are from commit e3267f8 (runs `synth-l4` and `place-l4-2` in `runs/runs.rst`, and the
testbench run of that commit). Timing is at the slow corner, 1.08 V and 125 C, after placement
with ideal clocks.

| target | specification | measured | where |
|---|---|---|---|
| core clock | 7.8125 ns (128 MHz) | WNS +0.15 ns partition, +0.33 ns top (placed, ideal clocks) | place-l4-2 |
| hold, fast corner | no violation | not measured yet (no clock tree) | open |
| insertion delay / skew | at most 5.1 ns / 0.7 ns | not measured yet | open |
| clean pulse rate | 144/L + 10 cycles | 46.00 cycles at L = 4 | bench `test=clean` |
| pileup pair | 4 (144/L + 10) cycles | 184.00 cycles at L = 4 | bench `test=workload` |
| cells per partition | about 28,000 | 32,850 (L = 4) | synth-l4 |
| cells in the top | about 16,000 | 5,646 | synth-l4 |
| partition utilization | 64% at the start | 64.1% at the floorplan, 66.5% placed | place-l4-2 |
| top utilization | 62% at the start | 23.0% at the floorplan (**missed**, pending) | place-l4-2 |
| channels between partitions | at most 30 um | 19.68 um | place-l4-2 |
| outline | twice as wide as tall | 4221.60 x 2109.24 um (2.001) | place-l4-2 |
| scan chains | at most 600 flops | 536 (partition), 442 (top) | place-l4-2 |
| spare cells | at least 1%, every point within 150 um | 1.31%, 130 um (partition); 4.77%, 142 um (top) | place-l4-2 |
| decap | at least 5% of partition rows | not inserted yet | open |
| static IR drop | 0.6% partition, 1.0% top | not measured yet | open |
| antenna, DRC, LVS, fill | clean on the merged GDS | not run yet | open |
| MBIST and TAP on the final netlist | pass | pass on RTL only | bench `test=mbist`, `test=tap` |

## What is closed and what is open

Closed:

- The specification (`doc/spec.rst`), the interface (`doc/interface.rst`) and the review table
  (`doc/design_review.rst`), with the reference model (`model/`) and its vectors
  (`tests/cases/`).
- The full RTL of both levels, one module per file in `rtl/`, with `LANES` = 4 (see
  `runs/2026-12-24-lanes.rst`).
- The self-checking testbench (`tb/psf_tb.sv`): ten runs, all passing on the RTL in Verilator and
  in the four-state simulator, and the four-state reset check (`tb/psf_xcheck_tb.sv`).
- Constraints by mode (`constraints/`), synthesis, floorplan, power grid, scan insertion,
  spare clusters and placement of both levels, and the floorplan check.

Open:

- Clock trees, global and detailed routing, antenna repair, decap, fill, the merged GDS and the
  partition's routed views.
- A whole `signoff run` at each level; coverage in CI (it passes at the top when run alone); the partition's mutants (23 of 30, pending); gate-level simulation.
- The project's own checks that `make signoff` is to run: flat timing across the hierarchy,
  clock insertion and skew over every sink, scan shift through every chain, the four-state
  reset simulation, the strict antenna deck, TopMetal2 spacing on the final layout, and the
  MBIST and TAP simulations on the final netlists.
- The top's starting utilization (23.0% against 62%): the south strip must hold `u_rbuf` and its
  access band across the whole die width. It is listed in `signoff/pending`.

## Using the repository

| command | what it does |
|---|---|
| `make synth` | synthesizes both levels into `build/NAME/synth.v` |
| `make place` | floorplan, power grid, scan, spares and placement of both levels |
| `make abstract pictures` | the partition's views for the top, and the layout pictures |
| `make bench` | the testbench's runs in Verilator |
| `make test` | the CI test: the sign-off command's `lock`, `design`, `bench` and `mutants` checks and its early constraint checks on each placed level, `scripts/check_floorplan.py`, the four-state runs and the reset X check |
| `make signoff` | the whole sign-off of both levels (needs the routed layouts, not yet built) |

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
