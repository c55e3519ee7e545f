# Quemado-PSF

Quemado-PSF is the pileup-resolving pulse-timing back end of a 64-pad LGAD waveform-digitizer
readout chip, in IHP SG13G2 at 128 MHz. It takes 16-sample windows from the digitizer array to
the north, fits one pulse, or two when the residual exceeds the pad's threshold, against per-pad
templates at eight sub-sample phases, corrects both times for amplitude walk and sends one
64-bit result word per window to the serializer. It is built as four identical hardened
partitions (`psf_part`, `u_part0` to `u_part3`) under a shared top (`psf_top`), with 17 SRAMs.

![Finished top level](doc/layout_psf_top.png)

The finished top of release 1.0 (layout of commit dc74034): the four partitions, `u_rbuf` in the south strip, the top's
rows (blue) with its cells (green) and spare clusters (magenta), and the pins. The partition is
in `doc/layout_psf_part.png`.

**Status: signed off, release 1.0.** Release 1.0 is commit 3f85541, whose layout
is that of commit dc74034. One `make signoff` without recording and `make handoff` on a fresh
checkout of it ended SIGNOFF PASS at both levels (runs part-10 and top-9, 76 minutes), with the
record check holding every main figure to the closing run's and every own check passing; CI
passed on it. One implementation target stands as a listed miss: the partition's global routing
ends a few tracks over before the detailed router clears it. The release notes are in
`doc/release.rst`, the integration notes in `doc/integration.rst`.

## Targets and results

Sign-off figures are from runs part-10 and top-9, the release run on a fresh checkout of commit
3f85541 (layout of dc74034), whose figures equal those recorded by the closing run (part-9 and
top-8 on dc74034); the own checks' figures come from the same `make signoff`.
Setup is at the slow corner (1.08 V, 125 C), hold at the fast corner.

| target | specification | measured | run |
|---|---|---|---|
| setup, every mode | 7.8125 ns (128 MHz) | +0.169 ns partition; +0.508 ns top on the partitions' views; +0.117 ns flat | part-10, top-9; flat timing |
| hold, every mode | no violation | +0.056 ns partition; +0.035 ns top; +0.037 ns flat | part-10, top-9; flat timing |
| clk insertion / skew | at most 5.1 / 0.7 ns, flat | 2.881 / 0.505 ns slow, 1.384 / 0.377 ns fast | flat timing |
| memory clock lead | 0.2 to 0.4 ns | 0.25 to 0.36 ns, all 17 memories | flat timing |
| clean pulse / pileup pair | 46 / 184 cycles at L = 4 | 46.00 / 184.00 cycles | part-10 |
| cells | about 28,000 a partition, 16,000 top | 32,850 a partition, 5,646 top | part-10, top-9 |
| starting utilization | 64% partition, 62% top | 64.1% partition; 61.9% of the top's rows and `u_rbuf` | floorplan check |
| outline | twice as wide as tall | 4,221.60 x 2,109.24 um (2.001) | top-9 goals |
| power, sustained workload | | 51.21 mW a partition, 214.52 mW whole block | part-10, top-9 |
| static IR drop at that power | 0.6% partition, 1.0% top | 0.068% partition, 0.93% (VSS), 0.53% (VDD) top | part-10, top-9 |
| scan chains | at most 600 flops | 536 partition, 442 top; 60 chains shift as traced | scan shift check |
| spare cells | at least 1%, within 150 um | 1.21%, 131 um partition; 7.08%, 140 um top | floorplan check |
| global-route overflow | none | partition 6 / 7 tracks (listed miss); top none | route check |
| DRC, LVS, routing, antennas | clean | clean at both levels, every deck of the kit and the six extra rule decks | part-10, top-9 |
| Activ density | at least 35% | 37.05% of the die (GatPoly 19.88%, metals 37.9 to 53.8%) | top-9 density deck |
| hand-off models | within 25 ps of the layout | worst 9 ps, both levels, both corners | views check |
| mutants, coverage | the limits' bars | mutants 29 of 30 partition, 26 of 30 top, control 20 of 20 at both; lines 99.6%, branches 99.5% and 99.3% | part-10, top-9 |

Every run is in `runs/runs.rst`, with a record of what each decided; short excerpts of the
sign-off reports are in `runs/signoff/`.

## Closed and open

Closed: the specification, interface and design review (`doc/`); the RTL of both levels
(frozen at commit 42cee86) with its reference model and vectors; the self-checking testbench;
the layout flow of both levels to a routed, filled and merged GDS, with an ECO stage and the
hand-off views (`make handoff`, committed under `views/`); the top's rows sized to 62%; power
measured over the sustained workload; the integration notes (`doc/integration.rst`); the
project's own checks, each seen to fail once on a bad input.

Open:

- `psf_part_global_route_overflow` (in `signoff/pending`): the partition's global routing ends
  6 tracks over the adjusted capacity at the first route and 7 after the repairs, all on Metal2
  with free tracks, before the detailed router ends with no violation; 27 layout trials did not
  reach zero, and the outline is fixed since RTL freeze.
- Weaknesses of the hand-off views, listed in the integration notes: the top's TopMetal1 VSS
  straps reach 0.63 um below the die's south edge, so the LEF obstruction does too; the kit's
  extraction rules hold one model, so each level has one SPEF for both corners; the Liberty
  models leave out the reset bounds that the constraints set with `-to`.
- The top's static drop uses 0.93% of its 1.0% share, and its hold slack is +0.035 ns at the
  fast corner: both met, with little margin.

## Using the repository

| command | what it does |
|---|---|
| `make synth`, `make place`, `make cts route gds` | synthesis, then the layout stages of both levels into `build/` |
| `make abstract pictures` | the partition's views for the top, and the layout pictures |
| `make handoff` | the hand-off views of `psf_top` into `build/handoff/` |
| `make bench` | the testbench's runs in Verilator |
| `make test` | the CI test (`.ci/run` calls it): the sign-off command's source checks, both layouts through detailed routing, and the own checks of the routed levels |
| `make signoff` | the whole sign-off of both levels beside the own checks; `RECORD=1` writes the figures into `runs/signoff.csv`, and without it the record check compares with them |

The project needs the `signoff` command, the tools named in `tools/README.rst`, Verilator,
OpenROAD, KLayout and Python 3. Make `build/` a link to a folder outside the checkout to keep
results across fresh clones; CI starts with an empty one. On this machine (15 cores, 47 GB)
`make signoff` takes about 70 minutes from an empty `build/`, and CI about 13.
