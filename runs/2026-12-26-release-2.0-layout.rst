Release 2.0 layout
==================

Revision B's RTL became the mainline's, and both levels were laid out anew by the flow, first
with revision B's RTL unchanged and then with the gated RTL of the release 2.0 power plan. The
router's own timing is given after fill (finishing), and the sign-off figures are in the run
table.

Revision B's RTL, first layout
------------------------------

The first layout of the mainline (commit f50aabf) routed the partition at +0.24 ns setup and
+0.16 ns hold with the partition's known overflow (6 tracks at the first route, 7 after the
repairs). The top routed at +0.15 ns and +0.15 ns, but CI failed its route check on global-route
overflow: 4 tracks at the first route and 23 after the repairs, at the east end of ``u_rbuf``'s
access band (x 1,354 to 1,411 um, y 7 to 43 um), where the result FIFO's and self-test's nets to
the memory turn into the band. Release 1.1 had none there, so the place was already at its
limit. It did not come back in the layouts below.

Shapes inside the die
---------------------

``scripts/check_die_extent.py`` compares each layer's extent in a level's GDS, and each box of
its abstract, with its die. On release 1.1's top it fails on 15 layers (the bottom row's rail
and via stack down to y = -0.22 um) and on the abstract's boxes. Two ways to keep the top's
rows inside were tried:

=====================================================  ==========================  ==============
top floorplan                                          overflow, first / repaired  extent check
=====================================================  ==========================  ==============
core a row above the south edge (straps move up too)   206 / 209 tracks            pass
core the whole die, rows a row above the south edge    0 / 0                       pass
and four sites in from the east and west edges
=====================================================  ==========================  ==============

With the core moved, every horizontal supply strap moved up with it, and the access band's east
end overflowed on Metal3. Only the rows need the margin, so the core stays the whole die. The
first try also showed the cells' wells and implants (layers 14 and 31) reaching 0.16 to 0.24 um
past the east and west edges where the rows met them, which the four-site margin ends. The new
top's abstract obstructs exactly its die.

Gated RTL
---------

With the gates of P1 to P4, the partition's clock tree gained a level (latency 1.79 to 2.12 ns
against 1.47 to 1.76 ns in 1.1), and two paths that 1.1 met failed after the routes:

- ``part_id`` into the ring node's command registers (-0.14 ns at the tree, -0.07 ns after
  fill). The input's budget counts from the registers' mean clock arrival, which rose by
  0.33 ns, while the crossing into ``ring_clk`` is bounded at an absolute 7.8 ns. The top ties
  ``part_id`` beside the partition's pins, so its budget went from the 4 ns of a clocked edge
  signal to 2 ns.
- ``u_tpl_a``'s read data into ``u_tpl_port.capture_a[5]`` (-0.11 ns). The registers at the
  memories' pins lay up to 400 um away (in 1.1 they sat next to the pins), and the memory's
  clock led them by 0.06 ns after the detailed route. The placement now puts every register that
  takes a memory's read data, and any buffer between, in the rows at the memory's pin edge, and
  the clock lead is counted to the earliest of them.

The ECO stage also repairs setup to a 0.1 ns margin now, because fill took 0.08 ns from the
partition.

==========================================  =========  =========  ============================
partition layout                            setup ns   hold ns    overflow, first / repaired
==========================================  =========  =========  ============================
release 1.1 (router, after fill)            +0.12      +0.21      6 / 7
gated RTL, first layout                     -0.07      +0.22      8 / 7
with the 2 ns ``part_id`` budget            -0.16      +0.24      4 / 9
with the clock lead to the earliest reg.    -0.19      +0.23      7 / 6
with the read registers at the pins         +0.43      +0.22      3 / 11
==========================================  =========  =========  ============================

Own checks on the new layout
----------------------------

CI on commit 5f38052 (run CI-2) built both levels as above and failed three own checks, which
the next layout fixed:

- The top's floorplan check found 64.1% utilization at the floorplan against 62%. The rows that
  the new margins take away were still counted when the logic block was sized. They no longer
  are, and the top starts at 62% again.
- Flat timing found hold -0.033 ns (slow) and -0.022 ns (fast) from ``scan_in[1]`` into the
  first register of the top's chain 1, ``u_mbist_rbuf.bist_din[25]``, which now sits behind the
  self-test engine's new gate. Flat timing counts the scan input's delay from the mean clock
  arrival over both levels' registers, earlier than the top's own, so the top's hold repair did
  not see it. Each chain now starts on its first register that no gate clocks. A minimum input
  delay 0.3 ns earlier on the top's scan inputs was tried first: it fixed the path but put hold
  buffers at the end of ``u_rbuf``'s access band, which then overflowed.
- Flat timing found each partition's walk memory clocked 0.503 ns ahead of its registers,
  against the specification's 0.2 to 0.4 ns. The route stage sets the leads on global-route
  estimates, and for this memory the detailed route moved the lead by 0.16 ns. The partition's
  ECO stage now measures the leads on the extracted layout and puts a buffer at a memory's clock
  pin where the lead is past 0.4 ns (one for ``u_walk``, 0.466 to 0.314 ns), repairing hold
  afterwards. Counting the lead to the earliest register instead of the median, tried first,
  did not move this memory and broke with the check's definition, so the median stays.

The top's overflow
------------------

With the rows a row above the south edge, the top's global routing went over again at the east
end of ``u_rbuf``'s access band, on Metal3, which about 200 nets to and from the memory's
pins cross (its write and read registers, the result FIFO's prefetch registers and the result
port under the memory). Its count moved from layout to layout with no change at the band: 0
tracks in the first two layouts of the floorplan, and 4 to 31 once the partition changed.
Six attempts at the band, each on the same partition:

=================================================  ==========================
top layout                                         overflow, first / repaired
=================================================  ==========================
as built, Metal3 reserve 0.25                      31 / 22
``u_rbuf`` a row higher (the band's row back)      94 / 116
result port east of the memory, under the logic    122 / 161
result port at the band's east end                 72 / 82
the memory's read registers at its pins            61 / 106
rail stacks taken out for 120 um at the mouths     5 / 63
Metal3 reserve 0.2                                 8 / 9 (taken)
=================================================  ==========================

Moving the result port or the read registers pulled the result FIFO's registers east or west and
lengthened the memory's data nets across the band's end instead. The lower Metal3 reserve suits
the top's sparse rows and was kept. The overflow is listed (``psf_top_global_route_overflow``)
with the figures of the release layout; the detailed router ends with no violation there.

Power
-----

The partition's power check in the recording run (part-13, commit 602936d) reads 35.08 mW over
the sustained workload's window, against 51.22 mW in release 1.1 (part-b2), and the goal of
43.5 mW. ``scripts/power_by_unit.py`` totals both runs by unit (mW)::

    ===================  =======  =======  =======
    unit                 1.1 mW   2.0 mW   change
    ===================  =======  =======  =======
    clock network          9.359    6.126   -3.233
    template memory A      6.486    3.330   -3.156
    template memory B      6.399    3.131   -3.268
    engine control         3.979    3.442   -0.537
    fit lane 0             3.475    3.463   -0.012
    fit lane 1             3.422    3.467   +0.045
    fit lane 2             3.405    3.458   +0.053
    fit lane 3             3.390    3.424   +0.034
    memory self-test       3.388    0.209   -3.179
    energy                 2.051    2.055   +0.004
    walk unit              1.540    0.186   -1.354
    output FIFO            1.382    0.056   -1.326
    ring                   0.561    0.561   +0.000
    select                 0.520    0.505   -0.015
    window loader          0.489    0.481   -0.008
    configuration          0.465    0.462   -0.003
    template port          0.301    0.132   -0.169
    window memory          0.293    0.293   +0.000
    window input           0.195    0.194   -0.001
    walk memory            0.084    0.084   +0.000
    resets                 0.013    0.013   +0.000
    ports                  0.007    0.004   -0.003
    spare cells            0.006    0.000   -0.006
    ===================  =======  =======  =======
    **total**             51.215   35.080  -16.135
    ===================  =======  =======  =======

Each change's saving, from the units it touched in the same layout:

====  ===========================================================  =========
item  units                                                        saving
====  ===========================================================  =========
P1    template memories A and B, their pin registers (engine        7.13 mW
      control) and the template port
P2    memory self-test engines                                      3.18 mW
P3    output FIFO                                                   1.33 mW
P4    walk unit                                                     1.35 mW
all   clock network, the leaves that the new gates stop             3.23 mW
====  ===========================================================  =========

The template memories now read in 37% and 35% of the cycles, where both read in 72% in 1.1.
Registers, macros and the clock network all fell (sequential 23.61 to 17.02 mW, macro 13.08 to
6.78 mW, clock 9.49 to 6.31 mW), while the lanes, energy and select units, which work through
the whole window, are unchanged. Leakage (0.016 mW) is too small to matter at this corner.

At the top (run top-13 against top-b3), P2 took ``u_rbuf``'s self-test engine from 0.829 to
0.018 mW, and the top's own power fell from 9.69 to 8.84 mW; the merger (2.64 mW) and the result
FIFO (2.30 mW) are as in 1.1. The block draws 149.16 mW against 214.55 mW in 1.1 and the goal of
182.3 mW.

The overflow's attempt
----------------------

The partition's listed overflow sits, as before, on Metal2 in the rows east of ``u_tpl_b`` and
``u_walk`` near the memories' edge (x 785 to 857 um, y 331 to 504 um). Every net between the
south band and the engine band runs north to south through that passage, and the cells placed
there take Metal2 for their pins. The attempt held the cells of an 80 um strip of the passage,
beside the two memories, to half density, and lowered the router's Metal2 reserve for pin
access there from 0.65 to 0.4 to match. The overflow rose to 20 tracks at the first route and
22 after the repairs, now at ``u_tpl_b``'s pin edge just north of the strip (y 518 to 539 um),
where the displaced cells went. It was not taken, and the miss stays listed with the figures of
the layout without it (3 tracks at the first route, 11 after the repairs, detailed router 0).
