# Quemado-PSF

Quemado-PSF is the pileup-resolving pulse-timing back end of a 64-pad LGAD waveform-digitizer
readout chip, in IHP SG13G2 at 128 MHz. It takes 16-sample windows from the digitizer array to
the north, fits one pulse, or two when the residual exceeds the pad's threshold, against per-pad
templates at eight sub-sample phases, corrects both times for amplitude walk and sends one
64-bit result word per window to the serializer. It is built as four identical hardened
partitions (`psf_part`, `u_part0` to `u_part3`) under a shared top (`psf_top`), with 17 SRAMs.

![Finished top level](doc/layout_psf_top.png)

The finished top of release 2.0: the four partitions, `u_rbuf` in the south strip, the top's rows
(blue) with its cells (green), its spare clusters (magenta) and the pins. The partition is in
`doc/layout_psf_part.png`.

**Status: release 2.0 (commit 425ee09) is signed off at both levels.** Release 2.0 is a new layout
of release 1.1's function (revision B: the partition's STATUS[9] UNRESOLVED flag, ID
0x0000_0000_5053_4602, IDCODE 0x1505_3001) with lower power: each template read enables only the
memory whose word is used, and clock gates stop the self-test engines, the output FIFO and the
walk unit while they hold. Over the sustained pileup workload a partition draws 35.08 mW and the
block 149.16 mW, against 51.22 and 214.55 mW in release 1.1 and the goals of 43.5 and 182.3 mW
(85% of 1.1's). Its release run, one `make signoff` without recording and one `make handoff`
on a fresh checkout of 425ee09 with an empty `build/` (runs part-15 and top-14), ended SIGNOFF PASS at both
levels, with the record check holding every main figure to the recording run's and every own
check passing. Two items stand as listed misses, global-route overflow at each level that the
detailed router clears, and three gaps of the testbench are listed with their cases (see Closed
and open). Release 1.1 (commit 8092d8d) and release 1.0 (commit 3f85541) stay signed off and are
rebuilt from their commits. Notes: `doc/release.rst`, `doc/integration.rst`.

## Targets and results

The figures are from the release run of release 2.0 on 425ee09 (runs part-15 and top-14 and
the own checks of the same `make signoff`; the recording run, part-14 and top-13 on 5e7e8af, gave
the same figures), beside those of release 1.1's release run on 8092d8d (runs part-b2
and top-b3). Setup is at the slow corner (1.08 V, 125 C), hold at the fast corner, power at the
typical corner over the workload's sustained window.

| target | specification | release 1.1 | release 2.0 | run (2.0) |
|---|---|---|---|---|
| power, sustained workload | goal: at most 43.5 mW a partition, 182.3 mW the block | 51.22 mW a partition, 214.55 mW the block | 35.08 mW a partition, 149.16 mW the block | part-15, top-14 |
| static IR drop at that power | 0.6% partition, 1.0% top | 0.068% partition; 0.93% (VSS), 0.53% (VDD) top | 0.050% partition; 0.64% (VSS), 0.36% (VDD) top | as above |
| setup, every mode | 7.8125 ns (128 MHz) | +0.169 ns partition; +0.508 ns top; +0.117 ns flat | +0.304 ns partition; +0.286 ns top; +0.344 ns flat | as above; flat timing |
| hold, every mode | no violation | +0.057 ns partition; +0.035 ns top; +0.037 ns flat | +0.058 ns partition; +0.070 ns top; +0.046 ns flat | as above |
| clk insertion / skew | at most 5.1 / 0.7 ns, flat | 2.881 / 0.505 ns slow, 1.384 / 0.377 ns fast | 3.012 / 0.401 ns slow, 1.270 / 0.156 ns fast | flat timing |
| memory clock lead | 0.2 to 0.4 ns ahead of their registers | 0.252 to 0.359 ns | 0.251 to 0.358 ns | flat timing |
| clean pulse / pileup pair | 46 / 184 cycles at L = 4 | 46.00 / 184.00 cycles | 46.00 / 184.00 cycles | part-15 |
| cells after synthesis | about 28,000 a partition, 16,000 top | 32,878 a partition, 5,644 top | 32,142 a partition, 5,692 top | part-15, top-14 |
| starting utilization | 64% partition, 62% top (floorplan check's band) | 64.1%, 61.9% | 63.8%, 61.9% | floorplan check |
| every shape inside the die | | LEF obstruction 0.22 um below the die | GDS and LEF of both levels inside | die extent check |
| scan chains | at most 600 flops | 537 partition, 442 top | 536 partition, 442 top | scan shift check |
| spare cells | at least 1%, within 150 um | 1.18%, 131 um partition; 7.05%, 140 um top | 1.22%, 136 um partition; 6.50%, 140 um top | floorplan check |
| decap | at least 5% of the rows | 5.10% partition, 40.55% top | 5.10% partition, 40.15% top | floorplan check |
| global-route overflow | none | partition 6 / 7 tracks (listed miss); top none | partition 13 / 13, top 0 / 6 tracks (both listed misses) | route check |
| DRC, LVS, routing, antennas | clean | clean at both levels | clean at both levels | part-15, top-14; strict antenna deck |
| hand-off models | within 25 ps of the layout | worst 9 ps | worst 11 ps; the stand-alone SDCs read in a clean session (fast hold +0.046 ns) | views check, SDC read check |
| mutants | the limits' bars | 28 of 30 partition, 26 of 30 top, control 20 of 20 | 28 of 30 partition, 27 of 30 top, control 20 of 20 partition, 19 of 20 top | part-15, top-14 |
| coverage | the limits' bars | lines 99.6%, branches 99.5% partition, 99.3% top | lines 99.6%, branches 99.0% partition, lines 99.6%, branches 98.9% top | as above |

Power by group, from the power checks of runs part-b2 and top-b3 (1.1) and part-15 and top-14
(2.0), in mW (the top's own cells, the partitions being counted in the
block's figure):

| group | partition 1.1 | partition 2.0 | top's own 1.1 | top's own 2.0 |
|---|---|---|---|---|
| total | 51.22 | 35.08 | 9.69 | 8.84 |
| internal | 41.82 | 27.28 | 7.99 | 7.25 |
| switching | 9.38 | 7.78 | 1.70 | 1.59 |
| leakage | 0.016 | 0.016 | 0.010 | 0.010 |
| clock network | 9.49 | 6.31 | 2.91 | 2.88 |
| registers | 23.61 | 17.02 | 6.70 | 5.88 |
| logic | 5.03 | 4.97 | 0.05 | 0.05 |
| memories | 13.08 | 6.78 | 0.03 | 0.03 |

The template memories' reads fell from 12.7 to 6.5 mW a partition, the self-test engines from
3.4 to 0.2 mW, the walk unit and output FIFO from 2.9 to 0.2 mW, and the clock network from 9.4
to 6.1 mW (`runs/2026-12-26-release-2.0-layout.rst`, section Power; release 1.1's table is in
`runs/2026-12-26-power-by-unit.rst`). The fit lanes, energy and select units work through the
whole window and are unchanged.

Every run is in `runs/runs.rst`, with a record of what each decided; short excerpts of the
sign-off reports are in `runs/signoff/` (release 2.0's release run in `psf_part.txt` and `psf_top.txt`,
release 1.1 in the `-revb` files).

## Closed and open

Closed: the specification, interface and design review (`doc/`); the RTL of both levels with
its reference model and vectors; the self-checking testbench; the layout flow of both levels to
a routed, filled and merged GDS, with an ECO stage and the hand-off views; release 1.0 (commit
3f85541); release 1.1 (commit 8092d8d), revision B as a metal-only ECO of 1.0; release 2.0
(commit 425ee09), revision B's function as the mainline's RTL with the power plan of the
specification (section Release 2.0 power plan) and its review (design review, cases E1 to E10),
a new layout of both levels with every shape inside the die, and its views under `views/`; the
project's own checks, each seen to fail once on a bad input.

Open, the two misses listed in `signoff/pending`, where the route check reads them:

- `psf_part_global_route_overflow`: the partition's global routing ends 13 tracks over the
  adjusted capacity at the first route and 13 after the repairs (6 and 7 in releases 1.0 and
  1.1), on Metal2 in the passage east of the memory stack, before the detailed router ends with
  no violation. 27 layout trials for 1.0 and one for 2.0 did not reach zero.
- `psf_top_global_route_overflow`: the top's global routing ends 0 tracks over at the first
  route and 6 after the repairs, on Metal3 at the east end of `u_rbuf`'s access band, which the
  new rows' margin from the south edge narrowed; the detailed router ends with no violation.
  Six attempts did not reach zero in every layout.

Testbench gaps that release 2.0 showed, listed here and in `doc/release.rst` with their cases.
No check fails on them (the coverage and mutation checks pass on their bars), so they are not
rows of `signoff/pending`; they wait for the testbench's change after release 2.0:

- The template read split's branch for eight lanes has no run, since the block and its
  testbench are built at four (design review, case E1).
- Under the new gates, the March engines' hold branches are reached only in scan shift, so the
  coverage check lists two branches as uncovered (runs part-15 and top-14).
- A control mutant that stops the walk-table March engine of `u_part0` from comparing survives
  the top's mutation check (19 of 20 control mutants, runs top-13 and top-14), because the
  testbench plants a self-test fault only in `u_part2`'s `u_tpl_b`.

Weaknesses of the hand-off views, in the integration notes: the kit's extraction rules hold one
model, so each level has one SPEF for both corners; the Liberty models leave out the reset
bounds that the constraints set with `-to`. The wrong-RTL patches in `tests/faults` were run
against release 1.1's testbench and RTL of the registers, which release 2.0 keeps; `make faults`
was not run again for 2.0.

## Using the repository

| command | what it does |
|---|---|
| `make synth`, `make place`, `make cts route gds` | synthesis, then the layout stages of both levels into `build/` |
| `make handoff` | the hand-off views into `build/handoff/` |
| `make bench` | the testbench's runs in Verilator |
| `make faults` | the wrong-RTL patches in `tests/faults` against the bench, each of which must fail it |
| `make power-table` | the last sign-off run's power totalled by unit |
| `make test` | the CI test (`.ci/run` calls it): the sign-off command's source checks, both layouts through detailed routing, and the own checks of the routed levels |
| `make signoff` | the whole sign-off of both levels beside the own checks; `RECORD=1` writes the figures into `runs/signoff.csv`, and without it the record check compares with them |

To rebuild a release, check out its commit with an empty `build/` and run `make signoff` and
`make handoff`: 425ee09 for release 2.0, 8092d8d for release 1.1 (that commit builds 1.0 in
`build/` and 1.1 in `build/revb`), 3f85541 for release 1.0.

The project needs the `signoff` command, the tools named in `tools/README.rst`, Verilator,
OpenROAD, KLayout, Python 3, git and patch. Make `build/` a link to a folder outside the checkout
to keep results across fresh clones; CI starts with an empty one. On this machine (15 cores,
47 GB) `make signoff` took 85 minutes from an empty `build/` in the release run of 2.0, and CI about 20.
