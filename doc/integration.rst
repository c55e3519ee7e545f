Integration notes
=================

``psf_top`` is delivered as one hard block of 4,221.60 x 2,109.24 um (8.90 mm2). Its four
partitions ``u_part0`` to ``u_part3`` sit in a row 15 um below the north edge, and the top's own
logic, the result FIFO ``u_rbuf`` and the clock root are in the strip under them. Ports,
registers and word formats are given in the interface specification, and the budgets and
floorplan behind them in the specification. These notes and the views under ``views/`` are
those of release 2.1, which repairs three faults at the ports of release 2.0 in a new layout
(section Release 2.1). Release 2.0, a new layout of revision B's function with lower power
(section Release 2.0), and release 1.1 (section Revision B) have the same ports and registers.

Placement on the chip
---------------------

The block is placed unrotated (orientation N), with its north edge against the digitizer array
and its south edge toward the serializer. Each digitizer port ``digK_*`` enters on the north edge
above partition K, ``dig0`` at the west end. The result port, the ring, the TAP, the clocks, the
resets and the scan ports are on the south edge, with ``clk`` at x = 2,111.04 um, in the middle
of that edge. Every signal pin is a Metal4 shape 0.2 um wide and 0.72 um deep at the edge, and the
pin map gives each position.

=====================  =================================================  ===================
layers                 use inside the outline                             in the LEF view
=====================  =================================================  ===================
Metal1 to Metal5       signals, cell rails on Metal1, the partitions'     obstructed
                       straps and the straps over ``u_rbuf`` on Metal5
TopMetal1              supply straps, which are also the partitions'      obstructed
                       supply pins
TopMetal2              supply straps over the whole die and the taps      obstructed, 12 taps
=====================  =================================================  ===================

``views/psf_top.lef`` obstructs every layer from Metal1 to TopMetal2 over the whole outline, so
no chip route crosses the block and the chip grid meets it only at the taps. The obstruction is
exactly the outline, because no shape of the block lies outside it: the top's rows start a row
above the south edge and four sites in from the east and west edges, so that their rails, the
rails' via stacks and the cells' wells and implants stay inside. ``make die-extent`` checks every
layer of both levels' GDS and every box of both abstracts against the die. In releases 1.0 and
1.1 the obstruction started 0.22 um below the south edge, where the bottom row's VSS rail
reached.

The block is filled. Metal fill on Metal1 to TopMetal2 is in each level's database before
extraction (the partition leaves TopMetal2 to the top), so the SPEF files include it. Activ
fill is added to each level's GDS after streaming, the partitions carrying their own and the
top filling only outside them. The integrator adds no fill and no other shape inside the
outline.

Supply
------

The chip grid feeds each rail through six taps on TopMetal2, three on each long edge, at one
sixth, one half and five sixths of the width. Each tap is a 20 um pin on the rail's TopMetal2
strap nearest that edge.

======  =========================  =============================
rail    x of the tap centres (um)  y of the strap (um)
======  =========================  =============================
VDD     703.6, 2110.8, 3518.0      0.0 to 8.0, 2088.5 to 2100.5
VSS     703.6, 2110.8, 3518.0      14.0 to 22.0, 2105.6 to 2108.0
======  =========================  =============================

Inside, the top's TopMetal2 straps meet the partitions' TopMetal1 pins, and a ground bus across
the partitions' south edges and a supply bus across their north edges carry the current between
the long edges. Static drop is signed off at the power of the sustained workload (all four
engines on four-pass fits back to back, over the window that the testbench prints) at the
typical corner, 1.2 V and 25 C. The limits at that power are 1.0% for the top and 0.6% for a
partition, which is 2% in all at 1.25 times the power (the specification, section Power).

The figures are from the recording run of release 2.1 (runs part-16 and top-15). The current per
tap is the rail's current at 1.25 times the block's power, shared evenly over its six taps; the
taps' own shares were not extracted. The drop at 1.25 times the power is 1.25 times the figure
below, since static drop scales with current. Release 2.0's figures are given beside them.

.. table:: Power and static drop

   ================================================  ==================  ==================  =======
   figure                                            release 2.1         release 2.0         limit
   ================================================  ==================  ==================  =======
   block power over the workload window              150.36 mW           149.16 mW
   rail current at 1.25 times that power             156.6 mA            155.4 mA
   current per tap, six a rail, at 1.25 times        26.1 mA             25.9 mA
   static drop of the top, taps to partition pins    0.65% (VSS),        0.64% (VSS),        1.0%
                                                     0.37% (VDD)         0.36% (VDD)
   power of one partition over the window            35.40 mW            35.08 mW
   static drop of a partition                        0.047%              0.050%              0.6%
   ================================================  ==================  ==================  =======

Clocks
------

The three clocks are asynchronous to each other, and every crossing between them is
synchronized inside the block, so the chip needs no phase relation between them.

==========  ==================================  ==========================  ===========
clock       period                              logic                       pin x (um)
==========  ==================================  ==========================  ===========
clk         7.8125 ns (128 MHz), 40 ns in       windows, fits, results,     2,111.04
            scan shift                          memories, self-test
ring_clk    40 ns (25 MHz)                      ring nodes                  507.84
tck         100 ns (10 MHz)                     TAP                         1,968.96
==========  ==================================  ==========================  ===========

``clk`` shares its root with the digitizer columns and the serializer. The block's insertion
delay from its ``clk`` pin is budgeted at 5.1 ns at most so that the three can be balanced, and
its skew at 0.7 ns, counted over every sink of ``clk``, the memories' clock pins included. The
figures below are from flat timing of both levels with their parasitics scaled to the corner
(``make flat-timing``) on the layout of release 2.1.

==============================================  =====================  =====================
clk tree, from the block's pin                  slow (1.08 V, 125 C)   fast (1.32 V, -40 C)
==============================================  =====================  =====================
insertion delay, latest sink                    2.988 ns               1.217 ns
late arrivals over all 29,206 sinks             2.443 to 2.988 ns      0.984 to 1.217 ns
early arrivals over all sinks                   2.210 to 2.704 ns      0.890 to 1.101 ns
skew over all sinks, memories included          0.545 ns               0.233 ns
skew over the 29,189 registers alone            0.345 ns               0.144 ns
==============================================  =====================  =====================

The 17 memories take their clock 0.278 to 0.359 ns (slow corner) ahead of the registers that
capture their data, on purpose, which is why the skew over all sinks is larger than over the
registers. In the same run the worst setup slack over the three modes is +0.228 ns (slow
corner) and the worst hold slack +0.044 ns (fast corner). Releases 1.0 and 1.1 had 0.788 ns
over all sinks at the slow corner and miss the budget (section Known misses and weaknesses).

Port timing
-----------

``views/psf_top_slow.lib`` and ``views/psf_top_fast.lib`` model each port against its clock at
the block's pin, with the clock tree inside. They are written from the functional constraints
and carry no clock uncertainty, while the block itself was closed with 0.23 ns for setup and
50 ps for hold. The table gives the models' figures at zero slews and a 20 fF output load,
as a range over the bits of each group. Setup and hold count from the clock edge at the pin and
include the block's 5% OCV. Clock-to-output times are given without it, since a reader derates
them as cell delays. A negative setup means the data may arrive after the edge at the pin,
because the clock reaches the registers only after the tree. The budgets are the external
delays of the mode constraints, counted from the mean clock arrival at the block's registers,
each with a minimum of 0. The sign-off configuration holds the same budgets. All figures are
in ns.

=========================  ========  ==========  ======  ===================  ===================
ports                      clock     arc         budget  slow                 fast
=========================  ========  ==========  ======  ===================  ===================
``dig*_data``,             clk       setup       3.9     -0.835 to -0.150     -0.363 to -0.028
``dig*_valid``                       hold                1.237 to 1.521       0.525 to 0.584
``dig*_ready``             clk       to output   3.9     4.008 to 5.021       1.630 to 2.000
``res_data``,              clk       to output   3.5     3.194 to 5.106       1.318 to 2.000
``res_valid``
``res_ready``              clk       setup       3.5     0.808                0.238
                                     hold                1.996                0.830
``ring_in``,               ring_clk  setup       16      -0.967 to 2.534      -0.441 to 0.954
``ring_in_valid``                    hold                1.316 to 1.524       0.575 to 0.646
``ring_out``,              ring_clk  to output   16      2.685 to 2.944       1.110 to 1.193
``ring_out_valid``
``tms``, ``tdi``           tck       setup       40      0.520 to 1.286       0.156 to 0.480
                                     hold                -0.067 to 0.070      -0.003 to 0.054
``trst_n``                 tck       setup       40      4.466                1.718
                                     setup fall          -0.279               -0.127
                                     hold                0.013                0.033
                                     hold fall           0.388                0.172
``tdo``, ``tdo_en``        tck fall  to output   40      1.069 to 1.082       0.455 to 0.459
``scan_in``, clk chains    clk       setup       4.0     -1.266 to -0.147     -0.549 to -0.197
                                     hold                0.858 to 1.778       0.461 to 0.743
``scan_in``, ring chains   ring_clk  setup       4.0     -0.727 to -0.359     -0.358 to -0.245
                                     hold                0.837 to 1.097       0.424 to 0.507
``scan_out``, clk chains   clk       to output   4.0     3.213 to 5.257       1.306 to 2.031
``scan_out``, ring chains  ring_clk  to output   4.0     2.549 to 4.458       1.054 to 1.682
``rst_n``                  clk       release     5.0     0.277                0.041
``ring_rst_n``             ring_clk  release     10.0    1.432                0.433
=========================  ========  ==========  ======  ===================  ===================

``tdo`` and ``tdo_en`` launch on the falling edge of ``tck``, so ``trst_n`` is also checked
against that edge (the rows marked fall), and its release must settle within half a ``tck``
period. For the two resets the budget is the bound on the spread from the pin to the flops
(30 ns in scan shift), not an input delay. ``scan_en`` and ``test_mode`` are held by case
analysis in each mode and have no arcs.

``make views-check`` holds the models to the flat timing of the routed layout at both corners,
within 25 ps, which is half the hold uncertainty. On the views of release 2.1 the largest
difference is 15 ps (``dig2_ready`` at the slow corner). The check covers the digitizer, result, ring and TAP ports of the top and the partition's
own ports, and leaves the scan and reset arcs out.

Resets
------

Every reset is active low, asserted asynchronously and must stay low for at least 400 ns (10
``ring_clk``, 51 ``clk`` and 4 ``tck`` cycles). The length is derived in the specification,
section Minimum reset length.

==============  ========  ========================================  ============================
reset           domain    release                                   constraint on the pin
==============  ========  ========================================  ============================
``rst_n``       clk       through two-flop synchronizers in the     spread to the flops at most
                          top and in each partition, at the second  5.0 ns, and 4.0 ns up to the
                          ``clk`` edge after the pin rises          partitions' pins
``ring_rst_n``  ring_clk  as ``rst_n``, at the second ``ring_clk``  spread at most 10.0 ns, and
                          edge                                      9.0 ns up to the partitions
``trst_n``      tck       directly, without a synchronizer, so the  a TAP input with a 40 ns
                          TAP follows IEEE 1149.1 from the first    budget against ``tck``
                          ``tck`` edge
==============  ========  ========================================  ============================

A reset of one domain leaves the others running. ``rst_n`` clears the queues, engines, result
FIFO and configuration registers, but the memories keep their templates and walk tables. After
``rst_n`` the digitizer must restart at a header beat. ``trst_n`` aborts a running self-test. In
``test_mode`` the synchronizers are bypassed and the reset pins drive the flops directly. The
specification, section Resets, lists what each reset clears.

Configuration ring
------------------

The ring is byte wide on ``ring_clk``. It runs from the host's ``ring_in`` through node 0 (the
top) and nodes 1 to 4 (``u_part0`` to ``u_part3``) back to ``ring_out``, five cycles later.
Frames for nodes 5 to 7 pass through unchanged. A frame is 11 bytes on consecutive cycles with
``ring_in_valid`` high, a header, two address bytes and eight data bytes, least significant
first. Frames are separated by at least one idle cycle. The header holds the node in bits [7:5],
the operation in bits [4:2], REFUSED in bit 1 and DONE in bit 0, and the host sends both status
bits as 0. The operations and register maps are in the interface specification, section
Configuration ring. The host keeps to three rules:

* At most one frame goes to a node every 32 ``ring_clk`` cycles, header to header, and a read
  is collected no sooner than 32 cycles after it. Frames for other nodes may follow one idle
  cycle apart.
* A frame that comes back with REFUSED set was not taken and is sent again.
* A register or memory read returns its data in a later COLLECT frame to the same node, which
  comes back with DONE set and the data in bytes 3 to 10. A COLLECT that returns with DONE clear
  is sent again later.

For example (bytes in hex, header first), CTRL.ENABLE of ``u_part1`` (node 2) is set by the
frame 44 00 00 01 00 00 00 00 00 00 00. Its STATUS is read by 48 01 00 and eight zero bytes.
A frame 54 with ten zero bytes, sent 32 cycles later, comes back as 55 with the status in bytes
3 and 4. Reading the top's ID register (node 0, address 0, value 0x0000_0000_5053_4602) is a
quick first check of the ring.

After ``ring_rst_n`` is released, each node forwards nothing until it has seen an idle cycle,
so the host sends its first frame with ``ring_in_valid`` low for at least the first three
``ring_clk`` edges after the release. A frame whose header comes earlier is lost whole, and node
0 refuses an access frame at the fourth edge (the specification, section Resets in the middle
of a crossing, row reset release).

After reset every engine is disabled (CTRL.ENABLE = 0). Load each partition's templates, walk
tables, thresholds and switch levels over the ring, then set CTRL.ENABLE.

Memory self-test
----------------

Self-test runs March C- on all 17 memories at once, at ``clk``, and is started and read through
the TAP only. The ring has no register for it. The TAP follows IEEE 1149.1 with a 4-bit
instruction register and no boundary-scan register, because the block has no pads. Its IDCODE
is 0x15053001, whose manufacturer field (now 0) is assigned at chip integration.

A memory frame that the ring accepts while the test runs waits until RUN is 0 again and every
engine is idle, and the node refuses further access frames meanwhile. Register frames are made
as usual. ``clk`` must run while ``rst_n`` is asserted, because each memory's self-test port
select falls at the first ``clk`` edge of the reset.

#. Reset the TAP with ``trst_n``. IDCODE is selected and RUN is 0.
#. Load MBIST_CTRL (1000) and shift in a 1. At Update-DR, RUN = 1 crosses into ``clk`` and the
   block goes quiet. ``in_ready`` and ``res_valid`` fall, the fit in flight is dropped and every
   queue is emptied.
#. After about 80 us (a 512-word memory takes a little over 10,240 ``clk`` cycles), load
   MBIST_STATUS (1001) and shift out its 18 bits, least significant first. Repeat until bit 0
   (done) reads 1.
#. Read the fail bits with RUN still 1. They clear at once when RUN falls, while done takes up
   to 300 ns to follow.
#. Shift a 0 into MBIST_CTRL. This clears done and the fail bits and ends the test.
#. Load the templates and walk tables again, since the test overwrites every memory, and set
   CTRL.ENABLE.

=======  ==========================================================================
bits     MBIST_STATUS
=======  ==========================================================================
0        done, all 17 engines finished and every fail bit final
1 to 4   ``u_part0`` memories ``u_wbuf``, ``u_tpl_a``, ``u_tpl_b``, ``u_walk`` failed
5 to 16  ``u_part1`` to ``u_part3``, four bits each in the same order
17       ``u_rbuf`` failed
=======  ==========================================================================

A fail bit reports that the March found a wrong word in that memory. The fail bits read 0 while
done reads 0.

Scan
----

Scan uses mux-D flops in 60 chains, each on one clock, through ``scan_in[59:0]`` and
``scan_out[59:0]``. The TAP's flops are not scanned. ``scan_en`` selects shift and is also the
clock gates' test enable. ``test_mode`` bypasses the reset synchronizers. In shift, ``scan_en``
and ``test_mode`` are 1 and ``clk`` and ``ring_clk`` both run at 40 ns, each chain on its own
clock.

=====================  =====================  ==========  ======  ==========================
chains                 bits                   clock       chains  flops per chain
=====================  =====================  ==========  ======  ==========================
top                    0 to 2                 clk         3       442, 442, 441
top                    3                      ring_clk    1       171
``u_partK``            4 + 14K to 16 + 14K    clk         13      536 (twelve), 534 (one)
``u_partK``            17 + 14K               ring_clk    1       171
=====================  =====================  ==========  ======  ==========================

The longest chain is 536 flops, against a limit of 600 in the specification, section Scan. Each
chain starts on a register that no clock gate drives, so that its scan input is timed against
the ungated clock.

Pin map and spare map
---------------------

``views/psf_top_pins.csv`` lists the 480 signal pins and the 12 supply taps. Its columns are
``pin``, ``direction``, ``interface`` (``digitizer K``, ``result``, ``ring``, ``TAP``, ``scan``,
``reset``, ``clock`` or ``supply``), ``layer``, ``x_um`` and ``y_um`` (the centre of the
shape), ``edge``, and ``partition`` (for a digitizer pin, the partition that its net reaches).

``views/psf_top_spares.csv`` lists the spare cells for metal-only changes, with the columns
``cluster``, ``instance``, ``master``, ``x_um`` and ``y_um`` (the lower-left corner of the cell
in the block's coordinates), ``level`` (``top`` or ``partition``), ``partition`` and ``used``
(``yes`` for a cell that a metal-only change has taken, none in releases 2.0 and 2.1). There are 444
clusters, 108 in the top and 84 in each partition. Each holds a NAND2, a NOR2, an inverter, a
buffer, a 2-input mux and a scan flop, with their inputs tied low, and every point of each
level's rows is within 150 um of one. Revision B's metal-only change of release 1.0 used 3
cells at the top and 13 in each partition of that layout; releases 2.0 and 2.1 hold its logic in
the netlist and leave every spare free.

Releases 2.0 and 2.1 are new layouts, so every position in both maps is new. The pins keep
their edges and groups (each digitizer port over its own partition, the result port under
``u_rbuf``, ``clk`` and ``ring_clk`` where they were), but 324 of the 482 pins moved from their
release 1.1 positions in release 2.0, and 307 moved again in release 2.1.

Release 2.1
-----------

Release 2.1 keeps the ports, registers and identifiers of release 2.0 (the ID still reads
0x0000_0000_5053_4602) and repairs three faults.

* Ring after ``ring_rst_n``: the rest of a frame cut by the release came back on ``ring_out``
  from a data byte, and node 0 passed a header at the third edge after the release on unmarked
  without taking it. Every node now drops bytes until it has seen an idle cycle (section
  Configuration ring).
* ``rst_n`` during self-test: every memory's ``A_BIST_EN`` fell together with ``A_BIST_MEN``,
  against the memories' rule. It now falls at the first ``clk`` edge of the reset.
* Memory frames during self-test were accepted and completed, but the write was never made and
  a read returned another word. They now wait for the end of the test (section Memory
  self-test).

The layout is new at both levels, so every file under ``views/`` is new again, and the timing
views, the port timing table and the clock figures above come from each level's parasitics
scaled to the corner, as in sign-off.

Release 2.0
-----------

Release 2.0 keeps revision B's ports, registers, identifiers and every result word, so software
and the chip's test programs written for release 1.1 need no change. What changes for the
integrator is the layout and its views.

* Power: 149.16 mW for the block over the sustained workload, 35.08 mW a partition, against
  214.55 and 51.22 mW in release 1.1. The static drop of the top is 0.64% (VSS) and 0.36% (VDD)
  (section Supply).
* Views: every file under ``views/`` is new. 324 of the 482 pins moved (section Pin map and
  spare map), and the port timing of the models moved with the new clock tree (section Port
  timing). The LEF obstruction is exactly the outline.
* Scan: the chains keep their ports and clocks, with 536 flops at most, and their order inside
  changed.
* Spares: 444 clusters, all free, in new places.

Revision B
----------

Revision B adds the partition's ``STATUS[9]`` UNRESOLVED bit, set by a result with flags[1] = 1
and cleared by a CTRL write with bit 1 set, and the top's ID reads 0x0000_0000_5053_4602 (the
interface specification gives both). It is a metal-only change of release 1.0. Every cell,
the fill of the base layers and the TopMetal2 fill stay where 1.0 put them, and spare cells take
the new logic. The masks that differ from 1.0 are Metal1 to Metal5 and Via1 to Via4 at both
levels, and TopMetal1 and TopVia1 at the top, where the VSS shapes that reached past the die's
south edge were cut back to it and the TopVia1 vias of the bottom rail moved up into the die.

How it is made
~~~~~~~~~~~~~~

Release 1.1 is built from its own commit, 8092d8d. There the RTL, model and testbench of
revision B are the patch ``eco/revb.patch`` on the release 1.0 tree, ``make`` applies it to a copy
of the tree in ``build/revb``, and each level's change is a change list
(``eco/psf_part_revb.eco``, ``eco/psf_top_revb.eco``) that the ECO stage applies to the 1.0
layout, written from the 1.0 netlist and DEF by ``scripts/eco_plan.py``. Since release 1.1 the
mainline's RTL, model and testbench hold revision B's function directly, and its layout is made
anew by the flow; the patch, the change lists and their scripts stay in commit 8092d8d.

In that commit, the ECO stage of revision B (``flow/psf_part/revb.tcl``, ``flow/psf_top/revb.tcl`` with
``flow/eco_apply.tcl``) starts from the 1.0 eco database of the level. It checks every
``expect`` and ``cell`` line of the list before it changes anything, so a list made for another
layout stops the stage. It then opens an incremental global route, moves the listed pins to
their nets, destroys the wires of every net whose pins changed (the spare clusters' tie nets
among them), and routes those nets again with ``global_route -end_incremental`` and
``detailed_route``. Finishing is the 1.0 stage (filler cells, metal fill, extraction), so fill
is made again only where the new wires went. The partition's views are written from revision
B's layout, and the top's ECO reads them.

In that commit, the sign-off configuration of each level has a variant for revision B (``psf_part-revb``,
``psf_top-revb``) with the same limits, whose ``[frozen]`` table holds the finished layout to
the 1.0 one: the same cells in the same places, the same pins, outline and clock tree (apart
from the one new register's clock pin), and changes only on the listed layers.

Partition
~~~~~~~~~

Thirteen spare cells in six clusters hold the new logic. A taken result with flags[1] = 1 is
formed beside the result port, from the 1.0 nets that drive ``out_valid`` and ``out_data[63]``
to their output buffers and from the buffered ``out_ready``. It travels 1.5 mm of wire to the
register through three spare buffers. The route from the buffer at y = 227 um to the one at y = 533 um
goes round the congested passage east of ``u_tpl_b`` and is the longest net of the change.

==================  ========  ==============================================================
spare cell          cluster   function
==================  ========  ==============================================================
mux2                36        out_valid and out_ready (the mux selects out_ready or the tie)
nand2, inv          36        that and flags[1]: an unresolved result is taken
buf                 37,39,28  repeaters toward the register
sdfrbp              29        STATUS[9]
nand2               29        CTRL written with bit 1 set, inverted
mux2                29        STATUS[9] kept unless cleared
nor2, inv           29        next state: set, or kept
buf                 17        command data bit 1 from the ring node, 350 um west
mux2                28        read data bit 9 is STATUS[9] on a read of STATUS
==================  ========  ==============================================================

The register takes its clock from ``clknet_leaf_370_clk``, the leaf of its scan neighbour
``u_loader.back_busy`` 1.5 um away, which reaches the clock port through buffers alone. Its reset
is a net that the planner finds equal, by simulating the netlist, to the reset of
``ctrl_enable``, the buffered core reset of the configuration unit. It is stitched into the scan chain ahead of ``u_loader.back_busy``: its scan input takes
the net that fed that flop, and its output feeds that flop's scan input. The new read data mux
takes the 1.0 next-state net of ``cmd_rdata[9]``, which is 0 whenever STATUS is read.

Top
~~~

Cluster 8 at (1,620, 95) um, beside the read data registers of the top's ring node, holds the
change. Its mux, with the
cluster's tie-low on the other input, forces read data bit 0 low while ID is read, and its NOR2
and inverter force bit 1 high. The select is the 1.0 net that is high exactly when a REG_READ
of ID is taken.

The top's ECO first cuts the VSS shapes that reached below the die back to its edge, and moves
the 83 TopVia1 vias of the bottom rail up by 0.63 um onto Metal5 patches 0.94 um tall, so that
their TopMetal1 pads lie inside the die. Those patches crossed the Metal5 wires of 18 signal nets
that run along the south edge (twelve ``res_data`` bits, ``scan_in[2]``, ``scan_in[3]``,
``scan_out[41]`` and three more), so the ECO routes them again with the change list's nets.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/``.

============================================  ==========================================
file                                          contents
============================================  ==========================================
``psf_top.gds``                               merged layout, with the kit's cells and
                                              memories, the four partitions and all fill
``psf_top.lef``                               outline, pins, taps and obstructions
``psf_top_slow.lib``, ``psf_top_fast.lib``    timing models at the slow and fast corners
``psf_top.v``, ``psf_part.v``                 final netlists of both levels
``psf_top.spef``, ``psf_part.spef``           parasitics, one file per level
``psf_top_MODE_CORNER.sdc``                   constraints of each mode (func, shift,
                                              bist) at each corner, standing alone
``psf_top_pins.csv``, ``psf_top_spares.csv``  pin map and spare map
============================================  ==========================================

The LEF, the two Liberty files and the two maps are also committed under ``views/``. The
sign-off rebuilds them and requires each committed file to equal the rebuilt one, with Liberty
figures within 1%, so the committed views match the layout that was signed off.

Known misses and weaknesses
---------------------------

One item is listed as a miss, global-route overflow that the detailed router clears.

* Global routing of the partition ends 2 tracks over the adjusted capacity at the first route
  and 3 after the repairs (13 and 13 in release 2.0, 6 and 7 in releases 1.0 and 1.1), on Metal2
  in the engine band. The detailed router finds free tracks there and ends with no violation.
  27 layout trials for 1.0 and one for 2.0 did not bring the count to zero, and the outline is
  fixed since RTL freeze. The top's global routing, which overflowed in release 2.0, ends with
  none in release 2.1.

Releases 1.0 and 1.1 miss the clk skew budget: the spread over every clk sink, memories
included, is 0.788 ns at the slow corner against 0.7 ns. Their sign-off judged the skew over
the registers alone (0.505 ns). Release 2.0 meets it (0.684 ns with the corner parasitics) and
release 2.1 has the margin given in section Clocks.

Four items of the testbench are listed as well: the template read split's branch for eight
lanes has no run, the March engines' hold branches under the new gates are reached only in scan
shift, the testbench plants a self-test fault in one memory only, and no run places a walk-table
configuration grant in the cycle before the partition's registered ``bist_run`` rises. None
affects the block as built.

The kit's memory layout has Metal1 pins off the 5 nm grid. The top's sign-off takes each
partition as a black box once the partition has passed its own sign-off, so it no longer
reads those memories (run top-8). A chip DRC that reads the partitions' memories as drawn
will report them (14,336 markers in runs top-4 and top-5, all inside the 16 partition
memories). ``make offgrid-check`` holds every other Metal1 pin of the merged GDS to the grid.
This is a property of the kit's memories, not a listed miss of the block.

The mode SDCs stand alone: each holds the shared top constraints and gives the port delays
as numbers, measured on the routed layout from the clock arrival at a reference register of each
clock at its corner, so that a chip flow reads them without any file of this machine. ``make
handoff-read-check`` reads each in a clean session from the hand-off files alone and fails on
any error or unexpected warning. On the layouts of release 1.0 and of revision B they came out
at most 13 ps more pessimistic than the flat timing (fast hold, +0.0245 against +0.037 ns),
because a number can't carry the common clock path credit that a register pin gets. On release
2.1's layout the clean session gives +0.401 ns of setup at the slow corner and +0.052 ns of hold
at the fast, with the nominal SPEF. The port delays in these SDCs are measured with the nominal
parasitics at both corners, unlike the Liberty models.

The views have two weaknesses that the integrator should allow for.

* Each level has one SPEF with nominal parasitics, since the kit's extraction rules hold a
  single model. The block's sign-off, flat timing and timing models scale its capacitance by
  1.12 at the slow corner and by 0.88 at the fast, and a chip flow that reads the SPEF should do
  the same.
* The Liberty models leave out path exceptions with ``-through`` or ``-to``, among them the
  resets' bounds up to the partitions' pins. The models give each reset a release arc to its
  clock (+0.277 ns for ``rst_n`` at the slow corner), and a chip-level check of the reset arcs
  may come out tight.
