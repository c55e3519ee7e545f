Runs
====

One row per run that reached a stage. Slack is at the slow corner (1.08 V, 125 C) with the
functional constraints. Until the clock tree is built, clocks are ideal and hold is not
measured (n/m). Overflow and router DRC are given once a run reaches global or detailed
routing. Area is the standard-cell area of the level, without macros.

==========  ========  ========  ==============  ======  ======  ======  ========  ===  ==========
run         commit    level     stage           WNS ns  TNS ns  hold    overflow  DRC  area um2
==========  ========  ========  ==============  ======  ======  ======  ========  ===  ==========
synth-l8    038527e   psf_part  synthesis       -1.045  -124.6  n/m     --        --   732,121
place-l8    038527e   psf_part  placement       -0.78   -0.94   n/m     --        --   n/r
place-l8    038527e   psf_top   placement       -0.59   -0.89   n/m     --        --   n/r
synth-l4    42cee86   psf_part  synthesis       -1.014  n/r     n/m     --        --   592,257
place-l4-1  42cee86   psf_part  placement       -1.03   -28.07  n/m     --        --   n/r
place-l4-2  e3267f8   psf_part  placement       +0.15   0.00    n/m     --        --   see record
place-l4-2  e3267f8   psf_top   placement       +0.33   0.00    n/m     --        --   see record
route-1     abce723   psf_part  detailed route  +0.203  0.00    +0.042  4         0    795,362
route-1     abce723   psf_top   detailed route  +0.134  0.00    +0.099  90        0    171,695
route-2     377997f*  psf_part  detailed route  +0.205  0.00    +0.031  n/r       0    n/r
route-2     377997f*  psf_top   detailed route  -0.213  -30.98  +0.092  n/r       0    n/r
route-3     377997f   psf_part  detailed route  +0.165  0.00    +0.085  n/r       0    n/r
route-3     377997f   psf_top   detailed route  +0.485  0.00    +0.047  n/r       0    n/r
route-4     783dc45   psf_part  detailed route  +0.293  0.00    +0.074  6         0    797,320
route-4     783dc45   psf_top   detailed route  +0.509  0.00    +0.096  43        0    167,946
route-5     2b75d73   psf_part  detailed route  +0.293  0.00    +0.074  6         0    797,320
route-5     2b75d73   psf_top   detailed route  +0.532  0.00    +0.056  55        0    167,542
route-6     28d02d1   psf_top   detailed route  +0.509  0.00    +0.074  51        0    167,845
route-7     f0daefd   psf_top   detailed route  +0.503  0.00    +0.093  43        0    167,866
route-8     6560651   psf_top   detailed route  +0.506  0.00    +0.093  0         0    168,875
route-9     2b32c87   psf_part  detailed route  +0.293  0.00    +0.074  7         0    797,320
route-9     2b32c87   psf_top   detailed route  +0.506  0.00    +0.093  0         0    168,886
route-10    8e5fc87   psf_part  detailed route  +0.293  0.00    +0.074  7         0    797,320
route-10    8e5fc87   psf_top   detailed route  +0.506  0.00    +0.093  0         0    168,886
route-11    9eece43   psf_top   detailed route  +0.514  0.00    +0.049  0 / 1     0    n/r
route-12    dc74034   psf_top   detailed route  +0.507  0.00    +0.043  0         0    175,157
eco-b1      abe5a30   psf_part  ECO, rev. B     +0.120  0.00    +0.210  --        0    797,320
eco-b1      abe5a30   psf_top   ECO, rev. B     +0.500  0.00    +0.170  --        0    175,157
eco-b2      aabbfbf   psf_top   ECO, rev. B     +0.500  0.00    +0.170  --        0    175,157
route-13    f50aabf   psf_part  detailed route  +0.253  0.00    +0.075  6 / 7     0    787,177
route-13    f50aabf   psf_top   detailed route  +0.119  0.00    +0.028  4 / 23    0    175,716
route-14    f50aabf*  psf_top   global route    n/r     n/r     n/m     206/209   --   n/r
route-15    f50aabf*  psf_part  detailed route  +0.007  0.00    +0.068  8 / 7     0    n/r
route-16    f50aabf*  psf_part  detailed route  -0.060  -0.11   +0.062  4 / 9     0    n/r
route-17    f50aabf*  psf_part  detailed route  -0.111  -0.23   +0.068  7 / 6     0    n/r
route-18    5f38052   psf_part  detailed route  +0.481  0.00    +0.074  3 / 11    0    781,408
route-18    5f38052   psf_top   detailed route  +0.387  0.00    +0.030  0         0    177,448
route-19    5f38052*  psf_part  detailed route  +0.489  0.00    n/r     20 / 22   0    n/r
route-20    602936d   psf_part  detailed route  +0.368  0.00    +0.073  13 / 13   0    787,392
route-20    602936d   psf_top   detailed route  +0.260  0.00    +0.085  15 / 21   0    177,182
route-21    ec5f397   both      flat timing     +0.344  0.00    +0.046  n/r       n/r  n/r
route-22    ec5f397*  psf_part  detailed route  +0.469  0.00    +0.074  2 / 3     0    784,940
route-22    ec5f397*  psf_top   detailed route  +0.519  0.00    +0.096  0 / 1     0    n/r
route-23    a8cab3d   psf_top   detailed route  +0.401  0.00    +0.097  0 / 0     0    n/r
==========  ========  ========  ==============  ======  ======  ======  ========  ===  ==========

n/r: not recorded by that run. From the routed runs on, hold is the fast corner's after detailed
routing, and overflow is what global routing reports after its last pass (tracks, with no edge
short of tracks); the router then ended with no violation. route-2 ran the flow of commit
377997f without its ``scan_en`` bound (``*``). route-6 reran only the top, with buffers on its
own scan ports and 1 ns of the reset spread kept for the partitions; the partition is that of
route-5. route-7 reran only the top, with the edge buses of its new power grid. route-8 is the top of a CI
run on a fresh checkout, with the rail stacks taken out of the mouths of ``u_rbuf``'s bands; its
partition is that of route-5, whose global routing still ends 6 tracks over. route-9 is the
layout of the ``make signoff`` of runs part-6 and top-5, on a fresh checkout with the Activ fill;
its partition's global routing ends 6 tracks over at the first route and 7 after the repairs.
route-10 is the layout of the ``make signoff`` of runs part-7 and top-6 on a fresh checkout of
8e5fc87; its final DEF files equal those of route-9. route-13 to route-20 are the layouts of
release 2.0 (``2026-12-26-release-2.0-layout.rst``), with the overflow of the first route and
after the repairs: route-13 is revision B's RTL as the mainline (CI on a fresh clone), route-14
the top with its core a row above the south edge, route-15 to route-17 the gated RTL before the
read registers went to the memories' pins (the first layout, the 2 ns ``part_id`` budget, and the
clock lead counted to the earliest register), route-18 CI on 5f38052, route-19 the attempt at
the partition's overflow, and route-20 the release layout (CI on 602936d). A ``*`` marks a
commit with uncommitted changes of the RTL or the flow on top, the ones that the record names. The synthesis
slack is with ideal clocks and wires estimated from fan-out, before any repair; the synthesis
tool's own layout estimate for synth-l4 was +0.06 ns.

route-21 to route-23 are release 2.1's layouts on a new machine (``2026-12-26-release-2.1.rst``).
route-21 rebuilt the landed head of release 2.0 from an empty ``build/``, and its flat timing gave
exactly the release run's figures (the row gives them). route-22 is the mended RTL in the
working tree. route-23 is the top laid out again on the partition's views written from the
corner parasitics; its partition is route-22's, and it is the layout of release 2.1, which the
fresh checkout of part-16 and top-15 rebuilt with identical final DEF files.

Sign-off runs
-------------

==========  ========  ========  =========================  ==============================================
run         commit    level     verdict                    what was open or failed
==========  ========  ========  =========================  ==============================================
part-1      abce723   psf_part  FAIL                       electrical, slack, gatesim, drc, record
part-2      783dc45   psf_part  FAIL                       gatesim, drc (M2.j, TM2.c)
part-3      526b238   psf_part  OPEN                       mutants (23 of 30), drc TM2.c
top-1       2b75d73   psf_top   stopped in drc             electrical (scan ports)
top-2       28d02d1   psf_top   stopped in drc             ir (1.82%), lvs inside/psf_part
grid-1      f0daefd   psf_top   ir, grid, routing, lvs,    lvs inside/psf_part; ir 0.50% passes
                                antenna only
part-4      d97ace6   psf_part  OPEN                       drc TM2.c
top-3       d97ace6   psf_top   FAIL                       drc (decks killed for memory); lvs, levels open
drc-2       38a1ea4   psf_top   drc only, stopped          extra decks started again; stopped
mut-5       841d00a   psf_part  mutants only, pass         29 of 30, control 20 of 20
top-4       d97ace6   psf_top   FAIL                       drc metal1_pin_Offgrid (kit's memories inside
                                                           the partitions); lvs, levels open
part-5      77f763d   psf_part  OPEN                       drc TM2.c; the top's run of the same make
                                                           signoff was stopped after 8 minutes
part-6      2b32c87   psf_part  OPEN                       drc TM2.c
top-5       2b32c87   psf_top   OPEN                       drc metal1_pin_Offgrid (pending); lvs, levels
drc-3       2b32c87   psf_top   drc only, stopped          stopped after a few minutes, before any deck ended
part-7      8e5fc87   psf_part  OPEN                       drc TM2.c
top-6       8e5fc87   psf_top   OPEN                       drc metal1_pin_Offgrid (pending, tried again);
                                                           lvs, levels
mut-6       9681e6e   psf_top   bench, mutants, coverage   26 of 30, control 20 of 20
                                only, pass
mut-6       9681e6e   psf_part  bench, mutants, coverage   28 of 30 (one proof undecided), control 20
                                only, pass                 of 20
power-1     1a5dd76   psf_part  power and ir only, pass    51.21 mW over the sustained window, drop
                                                           0.068%
part-t1     1a5dd76   psf_part  stopped in drc             a trial in the working tree beside part-8;
                                                           every check that ended passed
part-8      7985381   psf_part  FAIL                       lock: the copy of the locked limits beside
                                                           that checkout was an older one
top-7       7985381   psf_top   stopped                    the route check found the top's one track of
                                                           overflow (route-11)
part-9      dc74034   psf_part  PASS                       nothing
top-8       dc74034   psf_top   PASS                       nothing
part-10     3f85541   psf_part  PASS                       nothing (release 1.0, record compared)
top-9       3f85541   psf_top   PASS                       nothing (release 1.0, record compared)
part-11     abe5a30   psf_part  PASS                       nothing (1.0 beside revision B, recorded)
part-b1     abe5a30   psf_part  PASS                       nothing (revision B, recorded)
                      -revb
top-10      abe5a30   psf_top   PASS                       nothing (1.0 beside revision B, recorded)
top-b1      abe5a30   psf_top   FAIL                       lvs (one short: VSS with scan_in[2] and
                      -revb                                scan_in[3]), routing (Metal5 shorts and
                                                           spacing to VSS at the south edge)
top-b2      aabbfbf   psf_top   PASS                       nothing (revision B, recorded)
                      -revb
part-12     8092d8d   psf_part  PASS                       nothing (1.0 in the release run of 1.1,
                                                           record compared)
part-b2     8092d8d   psf_part  PASS                       nothing (release 1.1, record compared)
                      -revb
top-11      8092d8d   psf_top   PASS                       nothing (1.0 in the release run of 1.1,
                                                           record compared)
top-b3      8092d8d   psf_top   PASS                       nothing (release 1.1, record compared)
                      -revb
part-13     602936d   psf_part  PASS                       nothing (release 2.0 layout, recorded)
top-12      602936d   psf_top   FAIL, stopped              electrical: scan_in[1] met its chain's
                                                           register with no buffer
part-14     5e7e8af   psf_part  PASS                       nothing (recorded)
top-13      5e7e8af   psf_top   PASS                       nothing (recorded)
part-15     425ee09   psf_part  PASS                       nothing (release 2.0, record compared)
top-14      425ee09   psf_top   PASS                       nothing (release 2.0, record compared)
part-t2     a8cab3d*  psf_part  slack, electrical, clocks  +0.447 / +0.075 ns, trial before the commit
                                only, pass
top-t2      a8cab3d*  psf_top   slack, electrical, clocks  +0.408 / +0.087 ns, trial before the commit
                                only, pass
part-t3     a8cab3d*  psf_part  all but the bench checks   every check that ended passed; stopped in drc
                                and record, stopped        once part-16 started
part-16     a8cab3d   psf_part  PASS                       nothing (release 2.1, recorded)
top-15      a8cab3d   psf_top   PASS                       nothing (release 2.1, recorded)
==========  ========  ========  =========================  ==============================================

part-4 and top-3 are the two runs of one ``make signoff`` on a fresh checkout. top-4 ran the
top's sign-off again on that checkout with three cores, so that its DRC ran to its end.
part-5 was the first ``make signoff`` with the own checks beside the top's run; that run was
stopped once the Activ fill was ready, so that one run would sign off the filled layout.
part-6 and top-5 are the two runs of one ``make signoff`` on a fresh checkout of 2b32c87, with
four cores for the top (260 minutes in all). part-7 and top-6 are the two runs of one ``make
signoff`` on a fresh checkout of 8e5fc87 (251 minutes), whose layout is that of 2b32c87 and
whose figures equal theirs. ``runs/signoff.csv`` holds their figures, written by the sign-off
command's ``--record``, and top-6 left it unchanged. mut-6 ran the bench, mutation and
coverage checks of both levels on the testbench with its ``backup`` run, beside top-6. drc-3,
a top-level DRC run on the checkout of top-5, started to try the pending rule again, was
stopped after a few minutes in favour of top-6, which tried it in full.

route-11 and route-12 are the top's new rows (``2026-12-25-top-rows-and-power-window.rst``); the
overflow column of route-11 gives the first route and the repairs. part-8 and top-7 are the
first ``make signoff RECORD=1`` on a fresh checkout of 7985381, stopped once its route check had
found route-11's overflow. part-9 and top-8 are the two runs of one ``make signoff RECORD=1`` on a
fresh checkout of dc74034 (71 minutes), the closing run of the top's rows and the
sustained power window; ``runs/signoff.csv`` holds their figures. CI (``.ci/run`` on a fresh
clone with an empty home) passed on dc74034 in 13 minutes. part-10 and top-9 are the release
run of release 1.0: one ``make signoff`` without recording and ``make handoff`` on a fresh
checkout of 3f85541 (76 minutes), whose record check held every main figure to those of part-9
and top-8; CI passed on 3f85541 in 13 minutes.

eco-b1 and eco-b2 are revision B's ECO stages on the rebuilt 1.0 layout, with the slack that
finishing reports (slow setup and hold with the layout constraints); global routing is that of
1.0, with only the ECO's nets routed again. part-11, part-b1, top-10 and top-b1 are the four runs
of one ``make signoff RECORD=1`` on a fresh checkout of abe5a30, the first to sign off release
1.0 and revision B together (about 100 minutes). top-b1 found the short that
``2026-12-26-revision-b-eco.rst`` describes, which aabbfbf fixed. top-b2 is revision B's top
signed off again with ``--record`` on a copy of that run's build folder, checked out at aabbfbf:
the tree's copy was written again and only the top's ECO, finishing and views were rebuilt (the
partition's GDS was checked equal to the one that part-b1 signed off), followed by revision B's
own checks and the change lists' check.
part-12, part-b2, top-11 and top-b3 are the release run of release 1.1: one ``make signoff``
without recording and ``make handoff`` on a fresh checkout of 8092d8d with an empty ``build/``
(85 minutes for ``make signoff``, with four cores for each top), whose record check held every
main figure of the four levels to those of part-11, top-10, part-b1 and top-b2, and whose own
checks of both revisions all passed.

part-13 and top-12 are the first ``make signoff RECORD=1`` of release 2.0, on a fresh checkout
of 602936d. The partition passed and recorded its figures; the top failed the electrical check
on one scan port whose buffer setup repair had taken out, and was stopped before its last
checks. 8dc00ae kept the buffer. part-14 and top-13 are the ``make signoff RECORD=1`` on a fresh
checkout of 5e7e8af, whose partition layout equals that of 602936d. The top's sign-off in that
run refused to start, because the stopped run of top-12 had left files in its output folder
when that checkout was moved aside, so top-13 is the same ``signoff run signoff/psf_top.toml
--record -j 4`` started by hand in the same checkout once the folder was cleared, beside the
make run's own checks, all of which passed. part-15 and top-14 are the release run of release
2.0: one ``make signoff`` without recording and ``make handoff`` on a fresh checkout of 425ee09
with an empty ``build/`` (85 minutes for ``make signoff``, with four cores for the top),
whose record check held every main figure to those of part-14 and top-13 and whose own checks
all passed. CI passed on 425ee09 in 20 minutes.

part-t2, top-t2 and part-t3 ran on the working tree of release 2.1 before its commits, with the
mended RTL and the corner views, each with its own output folder. part-16 and top-15 are the
``make signoff RECORD=1`` of release 2.1 on a fresh checkout of a8cab3d with an empty
``build/`` (171 minutes for ``make signoff``, 124 of them for the top's sign-off with four cores, against 85
minutes for release 2.0's release run on the machine before), whose own checks all passed.

Records
-------

- ``2026-12-24-lanes.rst``: first synthesis at eight and four lanes, and the lane count.
- ``2026-12-24-placement.rst``: first placements of both levels, the reset net and the
  self-test request path, and the repair that closed placed timing.
- ``2026-12-24-routing.rst``: first routed layouts of both levels, the sign-off runs and
  flat timing that followed, and the fixes between them.
- ``2026-12-24-own-checks.rst``: the project's own checks, each failing once on a bad input.
- ``2026-12-24-grid-and-signoff.rst``: the top's edge buses, the partition's new vectors and the
  full sign-off from a clean checkout.
- ``2026-12-25-overflow-and-top-drc.rst``: the top's global-route overflow, the partition's, and
  the top's DRC on three cores.
- ``2026-12-25-active-fill-and-passage.rst``: the Activ fill, the partition's passage and the
  trials against its overflow, and the sign-off of both levels on commit 2b32c87.
- ``2026-12-25-passage-placement-trials.rst``: placement and memory-stack trials against the
  partition's global-route overflow, the overflow as a listed miss with its own check, the
  top's mutants and the ``backup`` run, and the sign-off of both levels on commit 8e5fc87.
- ``2026-12-25-top-rows-and-power-window.rst``: the locked limits' change, power over the
  sustained workload, the top's rows sized to 62%, the ECO stage, the hand-off views and the
  closing sign-off of both levels on commit dc74034.
- ``2026-12-26-revision-b-bench.rst``: revision B in the testbench and its wrong-RTL patches.
- ``2026-12-26-revision-b-eco.rst``: revision B's change lists and ECO stages, the frozen
  check, the top's supply shapes outside the die, and the sign-off runs of both revisions.
- ``2026-12-26-power-by-unit.rst``: release 1.1's power totalled by unit, and its largest items.
- ``2026-12-26-release-2.0-layout.rst``: revision B's RTL as the mainline, the layouts of the
  gated RTL, the shapes inside the die, the own checks that CI found failing, and the attempts
  at both levels' global-route overflow.
- ``2026-12-26-release-2.1.rst``: the three faults of release 2.0 at its ports, their runs and
  mends, the corner parasitics and the clock budget over every sink, and the layout and
  sign-off of release 2.1.
