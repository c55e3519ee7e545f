# Quemado-PSF

Quemado-PSF is the pileup-resolving pulse-timing back end of a 64-pad LGAD waveform-digitizer
readout chip, in IHP SG13G2 at 128 MHz. It takes 16-sample windows from the digitizer array to
the north, fits one pulse, or two when the residual exceeds the pad's threshold, against per-pad
templates at eight sub-sample phases, corrects both times for amplitude walk and sends one
64-bit result word per window to the serializer. It is built as four identical hardened
partitions (`psf_part`, `u_part0` to `u_part3`) under a shared top (`psf_top`), with 17 SRAMs.

![Finished top level](doc/layout_psf_top.png)

The finished top of release 1.1: the four partitions, `u_rbuf` in the south strip, the top's rows
(blue) with its cells (green), its spare clusters (magenta) with the cells that its metal-only
change uses (yellow), and the pins. The partition is in `doc/layout_psf_part.png`.

**Status: release 1.1 (commit 8092d8d) and release 1.0 (commit 3f85541) are signed off at both
levels. The mainline now holds release 1.1's function as its RTL and lays both levels out anew,
towards release 2.0, a lower-power layout of the same function. That work is not signed off.**
Release 1.1 is revision B, a metal-only change of release 1.0 on its spare cells (13 in each
partition, 3 at the top): the partition's STATUS[9] UNRESOLVED flag, the top's ID
0x0000_0000_5053_4602, the top's TopMetal1 supply shapes moved inside the die, and hand-off SDCs
that stand alone. Its release run, one `make signoff` without recording and one `make handoff`
on a fresh checkout of 8092d8d with an empty `build/` (runs part-12, top-11, part-b2, top-b3),
ended SIGNOFF PASS for release 1.0 and revision B at both levels. To rebuild release 1.1, check
out 8092d8d with an empty `build/` and run `make signoff` and `make handoff` (that commit builds
1.0 in `build/` and 1.1 in `build/revb`); to rebuild release 1.0 alone, do the same with
3f85541. One implementation target stands as a listed miss in both releases: the partition's
global routing ends a few tracks over before the detailed router clears it.
Notes: `doc/release.rst`, `doc/integration.rst`.

## Targets and results

The figures are those of the released layouts, from the release run of release 1.1 on 8092d8d: runs part-12 and top-11 for
release 1.0 (equal to those of the 1.0 release run part-10 and top-9 on 3f85541), part-b2 and
top-b3 for revision B, and the own checks of the same `make signoff`.
Setup is at the slow corner (1.08 V, 125 C), hold at the fast corner.

| target | specification | release 1.0 | revision B | run |
|---|---|---|---|---|
| setup, every mode | 7.8125 ns (128 MHz) | +0.169 ns partition; +0.508 ns top; +0.117 ns flat | +0.169 ns partition; +0.508 ns top; +0.117 ns flat | part-12, top-11, part-b2, top-b3; flat timing |
| hold, every mode | no violation | +0.056 ns partition; +0.035 ns top; +0.037 ns flat | +0.057 ns partition; +0.035 ns top; +0.037 ns flat | as above |
| clk insertion / skew | at most 5.1 / 0.7 ns, flat | 2.881 / 0.505 ns slow, 1.384 / 0.377 ns fast | 2.881 / 0.505 ns slow, 1.384 / 0.377 ns fast | flat timing |
| clean pulse / pileup pair | 46 / 184 cycles at L = 4 | 46.00 / 184.00 cycles | 46.00 / 184.00 cycles | part-12, part-b2 |
| cells | about 28,000 a partition, 16,000 top | 32,850 a partition, 5,646 top | the same cells, 13 and 3 spare cells used | part-12, top-11; frozen check |
| metal-only change | no cell added, removed or moved | | 0 / 0 / 0 at both levels; 34 nets routed again in the partition, 28 at the top | part-b2, top-b3 frozen and goals |
| power, sustained workload | | 51.21 mW a partition, 214.52 mW whole block | 51.21 mW a partition, 214.55 mW whole block | part-12, top-11, part-b2, top-b3 |
| static IR drop at that power | 0.6% partition, 1.0% top | 0.068% partition, 0.93% (VSS), 0.53% (VDD) top | 0.068% partition, 0.93% (VSS), 0.53% (VDD) top | as above |
| scan chains | at most 600 flops | 536 partition, 442 top | 537 partition (STATUS[9] joins one chain), 442 top | scan shift check |
| spare cells | at least 1%, within 150 um | 1.21%, 131 um partition; 7.08%, 140 um top | free cells 1.18%, 131 um partition; 7.05%, 140 um top | floorplan check |
| global-route overflow | none | partition 6 / 7 tracks (listed miss); top none | the 1.0 routes, with the ECO's nets routed again | route check, ECO route check |
| DRC, LVS, routing, antennas | clean | clean at both levels | clean at both levels | part-12, top-11, part-b2, top-b3 |
| hand-off models | within 25 ps of the layout | worst 9 ps | worst 9 ps; the stand-alone SDCs read in a clean session (fast hold +0.025 ns) | views check, SDC read check |
| mutants | the limits' bars | 29 of 30 partition, 26 of 30 top, control 20 of 20 | 28 of 30 partition, 26 of 30 top, control 20 of 20 | part-12, top-11, part-b2, top-b3 |
| coverage | the limits' bars | lines 99.6%, branches 99.5% partition, 99.3% top | lines 99.6%, branches 99.5% partition, lines 99.6%, branches 99.3% top | as above |

The partition's mutation check varies between runs: part-10 (the release run of 1.0), part-b1
and part-b2 caught 28 of 30; part-11 and part-12 caught 29. `tests/cases/README.rst` explains
the survivors: `hold_high_load` loading in pass 4 instead of pass 2 changes nothing at the
ports, and the active flag of `u_tpl_b`'s March engine is ORed with two others that start on
the same run signal. The sign-off command's proof showed that the second changes no output in
part-11 and part-12 (so it was replaced by another draw), and did not finish within its limit
in part-10, part-b1 and part-b2, where it counts as a survivor.

Every run is in `runs/runs.rst`, with a record of what each decided; short excerpts of the
sign-off reports are in `runs/signoff/`.

## Closed and open

Closed: the specification, interface and design review (`doc/`); the RTL of both levels with
its reference model and vectors; the self-checking testbench; the layout flow of both levels to
a routed, filled and merged GDS, with an ECO stage and the hand-off views; release 1.0 (commit
3f85541); release 1.1 (commit 8092d8d), revision B as a metal-only ECO of 1.0, with its views
under `views/` and notes (`doc/integration.rst`, section Revision B); stand-alone hand-off SDCs;
the project's own checks, each seen to fail once on a bad input. Since 8092d8d, the mainline's
RTL, model, testbench and run list are revision B's, and `make` builds that function in
`build/` with no patched copy; the testbench is held at release 1.1's content.

Open:

- Release 2.0: lower power on a new layout of revision B's function, with own goals of at most
  43.5 mW a partition and 182.3 mW for the block over the sustained workload (85% of release
  1.1's), both levels laid out anew with every shape inside the die, and new hand-off views. The
  RTL changes, the new layout and its views are in, and the partition's power check on it read
  35.52 mW (`runs/2026-12-26-release-2.0-layout.rst`), but the mainline's layout is not signed
  off yet, and `runs/signoff.csv` still holds release 1.0's recorded figures for `psf_part` and
  `psf_top`.
- Listed in `signoff/pending`: the partition's global-route overflow (13 tracks at the first
  route, 13 after the repairs on the current layout; 6 and 7 in releases 1.0 and 1.1) and the
  top's, new in this layout at the east end of `u_rbuf`'s access band (0 and 6), each cleared
  by the detailed router; the eight-lane branch of the template read split, which no run
  reaches; the March engines' hold branches, which only scan shift reaches under the new gates.
- Weaknesses of the hand-off views, in the integration notes: the kit's extraction rules hold
  one model, so each level has one SPEF for both corners; the Liberty models leave out the reset
  bounds that the constraints set with `-to`.

## Using the repository

| command | what it does |
|---|---|
| `make synth`, `make place`, `make cts route gds` | synthesis, then the layout stages of both levels into `build/` |
| `make handoff` | the hand-off views into `build/handoff/` |
| `make bench` | the testbench's runs in Verilator |
| `make faults` | the wrong-RTL patches in `tests/faults` against the bench, each of which must fail it |
| `make test` | the CI test (`.ci/run` calls it): the sign-off command's source checks, both layouts through detailed routing, and the own checks of the routed levels |
| `make signoff` | the whole sign-off of both levels beside the own checks; `RECORD=1` writes the figures into `runs/signoff.csv`, and without it the record check compares with them |

The project needs the `signoff` command, the tools named in `tools/README.rst`, Verilator,
OpenROAD, KLayout, Python 3, git and patch. Make `build/` a link to a folder outside the checkout
to keep results across fresh clones; CI starts with an empty one. On this machine (15 cores,
47 GB) `make signoff` took about 110 minutes for both revisions of release 1.1 from an empty `build/`, and CI about 13.
