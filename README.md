# Quemado-PSF

Quemado-PSF is the pileup-resolving pulse-timing back end of a 64-pad LGAD waveform-digitizer
readout chip, in IHP SG13G2 at 128 MHz. It takes 16-sample windows from the digitizer array to
the north, fits one pulse, or two when the residual exceeds the pad's threshold, against per-pad
templates at eight sub-sample phases, corrects both times for amplitude walk and sends one
64-bit result word per window to the serializer. It is built as four identical hardened
partitions (`psf_part`, `u_part0` to `u_part3`) under a shared top (`psf_top`), with 17 SRAMs.

![Finished top level](doc/layout_psf_top.png)

The finished top of release 2.1: the four partitions, `u_rbuf` in the south strip, the top's rows
(blue) with its cells (green), its spare clusters (magenta) and the pins. The partition is in
`doc/layout_psf_part.png`.

**Status: release 2.1 (commit dc337cc) is signed off at both levels.** Release 2.1 repairs three
faults at the ports of release 2.0 and lays out both levels anew: a frame cut by the release of
`ring_rst_n` no longer comes back in part, `rst_n` during the memory self-test no longer drops each
memory's `A_BIST_EN` together with its enables, and a memory frame sent over the ring during the
self-test now waits for its end instead of completing without an access. The project's clock
check now judges the skew over every `clk` sink, the memories' clock pins included, as the
specification counts it, and flat timing and the timing views take each level's parasitics
scaled to the corner, as sign-off does. Ports, registers and identifiers are release 2.0's
(revision B: ID 0x0000_0000_5053_4602, IDCODE 0x1505_3001). Its recording run, one `make signoff
RECORD=1` on a fresh checkout of a8cab3d with an empty `build/` (runs part-16 and top-15), ended
SIGNOFF PASS at both levels with every own check passing. One item stands as a listed
miss, the partition's global-route overflow, which the detailed router clears, and four gaps of
the testbench are listed (see Closed and open). Releases 1.0 (commit 3f85541) and 1.1 (commit
8092d8d) miss the specification's clk skew budget, which their own check did not judge (0.788 ns
over every sink against 0.7 ns). Release 2.0 (commit 425ee09) meets it and has the three faults
that 2.1 repairs. Notes: `doc/release.rst`, `doc/integration.rst`.

## Targets and results

The figures of release 2.1 are from its recording run (runs part-16 and top-15 on a8cab3d, and
the own checks of the same `make signoff`), beside those of release 2.0's release run
(part-15 and top-14 on 425ee09). Setup is at the slow corner (1.08 V, 125 C), hold at the fast
corner, power at the typical corner over the workload's sustained window. Flat timing and the
clock figures of 2.1 use each level's parasitics scaled by 1.12 at the slow corner and 0.88 at
the fast; those of 2.0 are given as its release run measured them (nominal parasitics), with
the corner-scaled figure in brackets where it matters.

| target | specification | release 2.0 | release 2.1 | run (2.1) |
|---|---|---|---|---|
| power, sustained workload | goal: at most 43.5 mW a partition, 182.3 mW the block | 35.08 mW a partition, 149.16 mW the block | 35.40 mW a partition, 150.36 mW the block | part-16, top-15 |
| static IR drop at that power | 0.6% partition, 1.0% top | 0.050% partition; 0.64% (VSS), 0.36% (VDD) top | 0.047% partition; 0.65% (VSS), 0.37% (VDD) top | as above |
| setup, every mode | 7.8125 ns (128 MHz) | +0.304 ns partition; +0.286 ns top; +0.344 ns flat (+0.180) | +0.447 ns partition; +0.408 ns top; +0.228 ns flat | as above; flat timing |
| hold, every mode | no violation | +0.058 ns partition; +0.070 ns top; +0.046 ns flat (+0.054) | +0.075 ns partition; +0.087 ns top; +0.044 ns flat | as above |
| clk insertion | at most 5.1 ns, flat | 3.012 ns slow, 1.270 ns fast | 2.988 ns slow, 1.217 ns fast | flat timing |
| clk skew over every sink, memories included | at most 0.7 ns, flat | 0.696 ns slow (0.684), 0.258 ns fast (0.271); releases 1.0 and 1.1: 0.788 ns slow, a miss | 0.545 ns slow, 0.233 ns fast | flat timing |
| memory clock lead | 0.2 to 0.4 ns ahead of their registers | 0.251 to 0.358 ns | 0.278 to 0.359 ns | flat timing |
| clean pulse / pileup pair | 46 / 184 cycles at L = 4 | 46.00 / 184.00 cycles | 46.00 / 184.00 cycles | part-16 |
| cells after synthesis | about 28,000 a partition, 16,000 top | 32,142 a partition, 5,692 top | 32,194 a partition, 5,671 top | part-16, top-15 |
| starting utilization | 64% partition, 62% top (floorplan check's band) | 63.8%, 61.9% | 63.8%, 61.9% | floorplan check |
| every shape inside the die | | GDS and LEF of both levels inside | GDS and LEF of both levels inside | die extent check |
| scan chains | at most 600 flops | 536 partition, 442 top | 536 partition, 442 top | scan shift check |
| spare cells | at least 1%, within 150 um | 1.22%, 136 um partition; 6.50%, 140 um top | 1.22%, 139 um partition; 6.53%, 140 um top | floorplan check |
| decap | at least 5% of the rows | 5.10% partition, 40.15% top | 5.10% partition, 40.13% top | floorplan check |
| global-route overflow | none | partition 13 / 13, top 0 / 6 tracks (listed misses) | partition 2 / 3 tracks (listed miss), top none | route check |
| DRC, LVS, routing, antennas | clean | clean at both levels | clean at both levels | part-16, top-15; strict antenna deck |
| hand-off models | within 25 ps of the layout | worst 11 ps (nominal parasitics); the stand-alone SDCs read in a clean session (fast hold +0.046 ns) | worst 15 ps; the stand-alone SDCs read in a clean session (fast hold +0.052 ns) | views check, SDC read check |
| mutants | the limits' bars | 28 of 30 partition, 27 of 30 top, control 20 of 20 partition, 19 of 20 top | 28 of 30 partition, 27 of 30 top, control 20 of 20 partition, 19 of 20 top | part-16, top-15 |
| coverage | the limits' bars | lines 99.6%, branches 99.0% partition, lines 99.6%, branches 98.9% top | lines 99.6%, branches 99.0% partition, lines 99.7%, branches 98.9% top | as above |

Power by group, from the power checks of runs part-15 and top-14 (2.0) and part-16 and top-15
(2.1), in mW (the top's own cells, the partitions being counted in the block's figure):

| group | partition 2.0 | partition 2.1 | top's own 2.0 | top's own 2.1 |
|---|---|---|---|---|
| total | 35.08 | 35.40 | 8.84 | 8.77 |
| internal | 27.28 | 27.51 | 7.25 | 7.13 |
| switching | 7.78 | 7.87 | 1.59 | 1.62 |
| leakage | 0.016 | 0.016 | 0.010 | 0.010 |
| clock network | 6.31 | 6.68 | 2.88 | 2.80 |
| registers | 17.02 | 17.03 | 5.88 | 5.88 |
| logic | 4.97 | 4.91 | 0.05 | 0.05 |
| memories | 6.78 | 6.78 | 0.03 | 0.03 |

Release 2.0's savings against release 1.1 (51.22 mW a partition, 214.55 mW the block) are in
`runs/2026-12-26-release-2.0-layout.rst`, section Power, and release 1.1's table by unit in
`runs/2026-12-26-power-by-unit.rst`. Release 2.1's partition draws 0.32 mW more than 2.0's, most
of it in the clock network of the new layout.

Every run is in `runs/runs.rst`, with a record of what each decided; short excerpts of the
sign-off reports are in `runs/signoff/` (release 2.1's in `psf_part.txt` and `psf_top.txt`,
release 1.1's in the `-revb` files). Release 2.1's changes and runs are in
`runs/2026-12-26-release-2.1.rst`.

## Closed and open

Closed: the specification, interface and design review (`doc/`); the RTL of both levels with
its reference model and vectors; the self-checking testbench, with its twelve runs and three
further runs (`ring_release`, `bist_reset`, `bist_access`) that the sign-off configurations list
as extra benches; the layout flow of both levels to a routed, filled and merged GDS, with an ECO
stage and the hand-off views; release 1.0 (commit 3f85541); release 1.1 (commit 8092d8d),
revision B as a metal-only ECO of 1.0; release 2.0 (commit 425ee09), revision B's function with
the power plan of the specification (section Release 2.0 power plan); release 2.1 (commit
dc337cc), the three repairs at the ports in a new layout of both levels, with its views under
`views/`; the project's own checks, each seen to fail once on a bad input.

Open, the miss listed in `signoff/pending`, where the route check reads it:

- `psf_part_global_route_overflow`: the partition's global routing ends 2 tracks over the
  adjusted capacity at the first route and 3 after the repairs (13 and 13 in release 2.0), on
  Metal2 in the engine band, before the detailed router ends with no violation. 27 layout trials
  for 1.0 and one for 2.0 did not reach zero, and none was made for 2.1.

Releases 1.0 and 1.1 miss the clk skew budget (0.788 ns over every sink at the slow corner,
against 0.7 ns). They were signed off with a clock check that judged the registers alone
(0.505 ns); the check now judges every sink.

Testbench gaps, listed here and in `doc/release.rst` with their cases. No check fails on them
(the coverage and mutation checks pass on their bars), so they are not rows of
`signoff/pending`:

- The template read split's branch for eight lanes has no run, since the block and its
  testbench are built at four (design review, case E1).
- Under the March engines' clock gates, their hold branches are reached only in scan shift, so
  the coverage check lists two branches as uncovered (runs part-16 and top-15).
- The testbench plants a self-test fault only in `u_part2`'s `u_tpl_b`, so a March engine of
  another memory that stops comparing can pass every run. The control mutant that stops `u_part0`'s walk-table March engine from comparing survives the top's check (19 of 20 control mutants, runs top-14 and top-15).
- A walk-table configuration grant in the very cycle before the partition's registered
  `bist_run` rises has no run, since the testbench can't place the ring's handshake and the
  TAP's RUN in one `clk` cycle from the ports; the mask on `bist_run` covers that cycle by
  construction.

Weaknesses of the hand-off views, in the integration notes: the kit's extraction rules hold one
model, so each level hands off one nominal SPEF, which a chip flow scales by 1.12 and 0.88 at
the slow and fast corners as the block's sign-off does; the stand-alone SDCs' port delays are
measured with the nominal parasitics; the Liberty models leave out the reset bounds that the
constraints set with `-to`. The wrong-RTL patches in `tests/faults` were run against release
1.1's testbench and RTL of the registers; `make faults` was not run again for 2.0 or 2.1.

## Using the repository

| command | what it does |
|---|---|
| `make synth`, `make place`, `make cts route gds` | synthesis, then the layout stages of both levels into `build/` |
| `make handoff` | the hand-off views into `build/handoff/` |
| `make bench` | the testbench's runs in Verilator, the twelve of `designs/psf_top.json` and the three extra benches of `signoff/psf_top.toml` |
| `make faults` | the wrong-RTL patches in `tests/faults` against the bench, each of which must fail it |
| `make power-table` | the last sign-off run's power totalled by unit |
| `make test` | the CI test (`.ci/run` calls it): the sign-off command's source checks, both layouts through detailed routing, and the own checks of the routed levels |
| `make signoff` | the whole sign-off of both levels beside the own checks; `RECORD=1` writes the figures into `runs/signoff.csv`, and without it the record check compares with them |

To rebuild a release, check out its commit with an empty `build/` and run `make signoff` and
`make handoff`: dc337cc for release 2.1, 425ee09 for release 2.0, 8092d8d for release 1.1 (that commit builds 1.0 in
`build/` and 1.1 in `build/revb`), 3f85541 for release 1.0.

The project needs the `signoff` command, the tools named in `tools/README.rst`, Verilator,
OpenROAD, KLayout, Python 3, git and patch. Make `build/` a link to a folder outside the checkout
to keep results across fresh clones; CI starts with an empty one. On this machine (15 cores,
47 GB) `make signoff` took 171 minutes from an empty `build/` in the recording run of 2.1, and CI 37 (on a8cab3d, over the 30 minutes that CI aims at, most of it in the mutation checks).
