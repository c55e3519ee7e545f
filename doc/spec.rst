Quemado-PSF specification
=========================

Quemado-PSF is the pulse-timing back end of a 64-pad LGAD waveform-digitizer readout chip in
IHP SG13G2. It takes 16-sample windows from the digitizer array to the north, fits one or two
pulses to each window against per-pad templates, corrects the times for amplitude walk and sends
one 64-bit result word per window to the serializer. The block is built as four identical
hardened partitions (``psf_part``, instances ``u_part0`` to ``u_part3``), each serving 16 pads,
under a shared top (``psf_top``) that merges their results into one stream.

Every SRAM is the kit's single-port macro with a BIST port. A partition holds four of them and
the top one.

==========  ================================  =====  ===========================================
instance    macro                             level  contents
==========  ================================  =====  ===========================================
u_wbuf      RM_IHPSG13_1P_512x64_c2_bm_bist   part   window queue, 128 windows of four words
u_tpl_a     RM_IHPSG13_1P_512x64_c2_bm_bist   part   templates, phases 0 to 3
u_tpl_b     RM_IHPSG13_1P_512x64_c2_bm_bist   part   templates, phases 4 to 7
u_walk      RM_IHPSG13_1P_256x32_c2_bm_bist   part   walk tables, 32 bins a pad
u_rbuf      RM_IHPSG13_1P_512x64_c2_bm_bist   top    result FIFO, 512 words
==========  ================================  =====  ===========================================

Ports, registers, word formats, the time and amplitude arithmetic and the outcome of colliding
requests are given in the interface specification. This document covers the design behind them,
its budgets and its floorplan.

Throughput
----------

The sizing parameter is the number of fit lanes ``LANES`` (L) in ``psf_pkg``. Its legal values
are 4 and 8, and it is set to 4, the value whose partition comes nearest the size estimate of
28,000 cells (32,850 cells at four lanes against 44,096 at eight). At eight lanes one lane
handles one template phase; at four, each lane handles two phases in two halves of the pass.

===========================================  ===================  ===================
figure                                       L = 8                L = 4
===========================================  ===================  ===================
cycles per pass (144/L + 10)                 28                   46
clean pulse (one pass), per partition        28 cycles, 4.57 M/s  46 cycles, 2.78 M/s
pileup pair (four passes), per partition     112 cycles           184 cycles
clean pulses, whole block                    18.3 M/s             11.1 M/s
===========================================  ===================  ===================

The testbench measures these figures in its sustained clean run and in the workload run, where
every window of every partition is a pair.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

The three clocks are asynchronous to each other. Every crossing goes through ``psf_sync`` (a
two-flop synchronizer) or is a handshake whose data is held stable while it is sampled.

============  ==========================  ======================================================
clock         period                      logic
============  ==========================  ======================================================
clk           7.8125 ns (128 MHz)         windows, fits, results, memories, MBIST
ring_clk      40 ns (25 MHz)              configuration ring nodes
tck           100 ns (10 MHz), top only   TAP
============  ==========================  ======================================================

Resets
~~~~~~

Each domain has its own active-low reset: ``rst_n`` for ``clk``, ``ring_rst_n`` for
``ring_clk`` and ``trst_n`` for the TAP. ``rst_n`` and ``ring_rst_n`` are asserted
asynchronously and released through ``psf_reset_sync`` in every block, so the logic behind them
leaves reset at the second rising edge of its clock after the pin rises. ``psf_part`` and
``psf_top`` each have their own synchronizers. In ``test_mode`` the synchronizers are bypassed
and the pins drive the flops. ``trst_n`` resets the TAP directly, without a synchronizer, and is
timed as a TAP input against ``tck``, so the TAP follows IEEE 1149.1 from the first ``tck`` edge
after release.

A reset of one domain alone leaves the other domains running. No port accepts a transfer while
the logic behind it is in reset: ``in_ready`` is low, ``out_valid`` and ``res_valid`` are low,
and ring frames for a node whose core is in reset are refused.

===========  ================================================  =================================
reset alone  what it clears                                    what keeps running
===========  ================================================  =================================
rst_n        window queues, loaders, fit engines, walk units,  ring nodes (they refuse frames
             output FIFOs, merger, ``u_rbuf`` FIFO, prefetch   for a node whose core is in
             FIFO, MBIST engines, configuration registers      reset and pass all others), TAP
             (back to their reset values), the clk side of
             every ring handshake. Template and walk
             memories keep their contents.
ring_rst_n   ring nodes: byte counters, pass-through stage,    window traffic, fits, results,
             request flags, read-data-valid flags. Frames in   configuration registers, MBIST,
             flight are lost, and no byte of them returns on   TAP
             ``ring_out`` after the reset.
trst_n       TAP: Test-Logic-Reset, IR = IDCODE, RUN = 0.      all functional traffic. If
                                                               MBIST was running it is
                                                               aborted (section Memory BIST).
===========  ================================================  =================================

Some flops have no reset by design: the ring nodes' held operation, address and data registers,
the core-side read-data holding register, and the address, data and write-enable registers that
face the SRAMs. Each macro's ``A_MEN`` and ``A_BIST_MEN`` are forced low by its block's
synchronized reset inside the SRAM wrapper. A reset can therefore cancel a memory or register
write, or repeat it with the same data, but it can never make a write that was not requested or
a write to another address.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Every reset must stay low for at least 400 ns. This is 10 ``ring_clk`` cycles, 51 ``clk``
cycles and 4 ``tck`` cycles. The length is set by the slowest reaction that the far side of a
crossing must finish while the reset is still asserted, so that it is back to idle when the
near side comes out of reset.

==========  ======  ================================================================
reset       time    slowest far-side reaction that must finish inside it
==========  ======  ================================================================
ring_rst_n  24 ns   the request falls and the clk side sees it through ``psf_sync``
                    (up to 3 clk cycles). An access already started runs on, and
                    ``core_ready`` keeps the ring side from loading a new frame.
rst_n       120 ns  the ring side sees ``core_ready`` fall through ``psf_sync`` (up
                    to 3 ring_clk cycles), so it refuses frames and keeps its request
rst_n       300 ns  the TAP sees the MBIST done bit fall through ``psf_sync`` (up to
                    3 tck cycles)
trst_n      47 ns   RUN falls, ``bist_run`` falls in clk (3 cycles) and every engine
                    drops its enables and ``active`` (3 cycles)
==========  ======  ================================================================

The longest reaction is 300 ns. We round it up to four ``tck`` cycles and use the same 400 ns
for all three resets, so one rule covers every pin. The testbench applies each reset at exactly
this length.

Resets in the middle of a crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring handshake runs as follows. The ring side raises its request after the last byte of an
accepted frame. The request is synchronized into ``clk``, where the core makes the access (a
memory access waits for a spare cycle of its macro, and for the end of MBIST) and raises its
acknowledge with any read
data in a clk-domain holding register. The acknowledge is synchronized into ``ring_clk``, where
the ring side copies the read data, sets read-data-valid for a read and lowers its request. The
core then lowers its acknowledge, and the ring side returns to idle once it sees the
synchronized acknowledge low. The held operation, address and data are stable for the whole
handshake because they change only when a frame is accepted, which needs an idle handshake.

An access that the clk side has started runs to its end even if the ring side is reset
meanwhile. The node's ``core_ready`` is low while the clk side has an access or an acknowledge
outstanding, and while the core is in reset, so the ring side refuses new frames until the clk
side is idle.

===============================  ===================================  ===================================
event                            ring or TAP side                     clk side
===============================  ===================================  ===================================
ring_rst_n with the request      request, byte counter and            an access already started runs to
high                             read-data-valid clear. Frames for    its end (the same data, once) and
                                 the node are refused until           the acknowledge falls once the
                                 ``core_ready`` shows the clk side    request is seen low. A request not
                                 idle.                                yet seen makes no access.
ring_rst_n after the access,     read data not yet copied is lost,    lowers its acknowledge when it sees
acknowledge high                 the host repeats the read            the request low
rst_n with the request high      keeps the request, refuses new       acknowledge clears. After the reset
                                 frames while ``core_ready`` is low   the core sees the request again and
                                                                      makes the access (a repeated write
                                                                      of the same data)
rst_n with the acknowledge       may already have seen the            acknowledge clears, the read-data
high                             acknowledge (normal completion) or   holding register keeps its value.
                                 still waits, and then gets a         A repeated access rewrites the
                                 repeated access                      same word.
RUN set mid-window               RUN = 1 crosses into ``clk`` as      quiet state, the beat count is kept,
                                 ``bist_run``                         the rest of the cut window is
                                                                      discarded after MBIST
rst_n during MBIST               TAP unchanged, RUN stays as          engines stop at once, and each
                                 written                              macro's ``A_BIST_EN`` falls at the
                                                                      next clk edge. Macro
                                                                      contents are pattern data. If RUN
                                                                      is still 1 the March restarts from
                                                                      the beginning after the reset.
                                                                      With RUN still 1, ``in_ready`` is
                                                                      high for two clk cycles after the
                                                                      release, and what it takes then is
                                                                      discarded.
trst_n during MBIST              TAP in Test-Logic-Reset, RUN = 0     ``bist_run`` falls, engines abort in
                                                                      the order of section Memory BIST
reset release                    a node forwards nothing until it     ``in_ready`` can rise at the second
                                 has seen a cycle with valid low. A   clk edge after ``rst_n`` rises, and a
                                 header on its ``ring_in`` from the   ring frame to the partition is
                                 fourth ring_clk edge after the       accepted once ``core_ready`` has
                                 release on, after a cycle with       crossed into ``ring_clk``.
                                 valid low, is taken or refused and
                                 forwarded whole. A frame whose
                                 header comes earlier, or that the
                                 release cuts, is lost whole. An
                                 access frame whose header reaches
                                 the node at the fourth edge is
                                 refused (``core_ready`` has not
                                 crossed yet), and one from the
                                 fifth edge on is taken as usual.
                                 Seen from the top's ``ring_in``,
                                 node 0 refuses an access frame at
                                 the fourth edge and the partitions
                                 take it.
===============================  ===================================  ===================================

The fail bits clear at once when ``run`` falls or ``rst_n`` is asserted, but the synchronized
done takes up to 300 ns to follow. A capture of MBIST_STATUS in that time can read done = 1 with
cleared fail bits, so the status is read while RUN = 1 and without ``rst_n``.

Timing modes
~~~~~~~~~~~~

Timing closes in three modes. Every mode's constraints define all clocks of the level.

=====  ============================  ========  =========  ==============================================
mode   clk                           ring_clk  tck (top)  settings
=====  ============================  ========  =========  ==============================================
func   7.8125 ns                     40 ns     100 ns     ``scan_en`` = 0, ``test_mode`` = 0
shift  40 ns                         40 ns     100 ns     ``scan_en`` = 1, ``test_mode`` = 1, clock
                                                          gates open
bist   7.8125 ns                     40 ns     100 ns     ``scan_en`` = 0, ``test_mode`` = 0, every
                                                          macro's ``A_BIST_EN`` = 1
=====  ============================  ========  =========  ==============================================

The port budgets are the same in every mode.

====================================  ============  =====================
interface                             clock         input and output delay
====================================  ============  =====================
digitizer ports ``dig*``              clk           3.9 ns
result port ``res_*``                 clk           3.5 ns
ring ``ring_in*``, ``ring_out*``      ring_clk      16 ns
TAP ``tms``, ``tdi``, ``tdo*``        tck           40 ns
====================================  ============  =====================

The setup uncertainty is 0.23 ns and the hold uncertainty 50 ps. Setup is checked at the slow
corner (1.08 V, 125 C) and hold at both corners, with 5% OCV.

Partition data flow
-------------------

A partition is a chain of five units, laid out north to south in the same order.

1. **Window input.** The 64-bit valid/ready port takes a header beat and three sample beats and
   writes them to ``u_wbuf``, a circular queue of 128 windows. A window is committed only when
   its last beat is written, so the loader never sees a partial window. The single port of
   ``u_wbuf`` is shared with the loader, whose reads take priority.
2. **Window loader.** It reads the next window's four words ahead of the engine into a
   double-buffered sample register, so the engine can start the next window at once, and finds
   the peak sample (the largest signed sample) on the way.
3. **Fit engine.** L lanes correlate the window with the template phases. A template word holds
   one point of four phases, so one read of ``u_tpl_a`` and one of ``u_tpl_b`` per cycle feed
   eight lanes one point each. Each lane keeps the 16 points that it used, so the residual needs
   no second read. At L = 4, lane j handles phases j and j + 4 in two halves.
4. **Walk unit.** It reads ``u_walk`` once or twice per pulse, computes the times and amplitude
   bytes and builds the result word.
5. **Output FIFO.** Four entries with registered outputs drive ``out_data`` toward the top.

The engine has priority on the template port. Configuration writes and reads of the template
macros use cycles in which the engine does not read, and walk-table accesses use spare cycles of
``u_walk``. Every pass has cycles without an engine read (the drain, residual and squares
steps need no template word apart from the first-word reads), so a configuration access waits
less than one pass, 28 cycles at L = 8 and 46 at L = 4.

``CTRL.ENABLE`` lets the engine start new windows. When it is cleared, the engine finishes the
window in flight and idles, while windows keep queueing until ``u_wbuf`` is full. Templates and
walk tables are meant to be loaded with the engine disabled. A fit in flight during a load may
see old or new words.

Fit algorithm
-------------

This section is bit exact, and ``model/psf_model.py`` implements exactly this. Here ``>>>`` is
an arithmetic shift right (a floor division by a power of two), and every product and sum is
exact. Samples are signed 12-bit values, and the fit works on signed 16-bit targets.

Each pad p has a threshold THRESH[p] (32-bit unsigned), a switch level SWITCH[p] (16-bit signed)
and two templates, the low-amplitude shape (h = 0) and the high-amplitude shape (h = 1). Each
shape has eight phases f = 0 to 7, a sub-sample shift of f/8 sample, and each phase has 16
signed Q1.15 points T[p][h][f][k]. The templates are unit normalized, so the sum of squares of
one phase is about 2^30, and the amplitude of a fit is then about the pulse height in sample
units divided by the template's peak.

One fit of targets x against shape h:

.. code-block:: text

   c[f] = sum over k of x[k] * T[p][h][f][k]           (fits 36-bit signed)
   best = the smallest f with the largest c[f]
   a    = clamp((c[best] + 2^14) >>> 15, 0, 8191)       (13-bit unsigned amplitude)
   q[k] = (a * T[p][h][best][k] + 2^14) >>> 15           (the fitted pulse)

   shape(x)  = 1 if max over k of x[k] >= SWITCH[p] (signed), else 0
   energy(r) = sum over k of r[k]^2                      (34-bit unsigned)

The passes of one window s:

===========  ===============================================================================
pass         operation
===========  ===============================================================================
1            h1 = shape(s), fit s with h1 giving (f1, a1, q1), E1 = energy(s - q1)
decision     E1 <= THRESH[p] is a single pulse with flags 00. Otherwise the window is pileup.
2            x2 = s - q1, h2 = shape(x2), fit x2 with h2 giving (f2, a2, q2)
3            fit s - q2 with h1, giving a new (f1, a1, q1)
4            fit s - q1 with h2, giving a new (f2, a2, q2), E4 = energy(s - q1 - q2)
flags        flags[0] = 1 (pair), flags[1] = 1 when E4 > THRESH[p] (still unresolved)
===========  ===============================================================================

The differences s - q and s - q1 - q2 always fit in 16 bits, so no saturation is needed. The
phases and amplitudes of pass 1 (single) or passes 3 and 4 (pair) go to the walk unit, which
forms the times and amplitude bytes as given in the interface specification, section Time and
amplitude.

Worked examples
~~~~~~~~~~~~~~~

To keep the numbers small, take templates in which phase f has the single point 32767 at
k = f + 4, with THRESH = 1000 and SWITCH = 0x7FFF (so h = 0 throughout).

A window with s[6] = 100 and every other sample 0 gives c[2] = 100 x 32767 = 3,276,700 and
c[f] = 0 for the other phases, so best = 2. The amplitude is
(3,276,700 + 16,384) >>> 15 = 100, the pulse is q[6] = (100 x 32767 + 16,384) >>> 15 = 100,
and E1 = 0. The result is a single pulse at phase 2 with amplitude 100.

Now add s[9] = 50. Pass 1 still takes phase 2 with amplitude 100, and the residual holds 50 at
k = 9, so E1 = 2500 > 1000 and the window is pileup. Pass 2 fits the residual at phase 5 with
amplitude (50 x 32767 + 16,384) >>> 15 = 50. Passes 3 and 4 return (2, 100) and (5, 50) again,
E4 = 0, and the flags are 01. With a third sample s[11] = 40 the same passes leave 40 in the
residual, E4 = 1600 > 1000, and the flags are 11.

Two phases with equal correlations take the smaller phase (s[5] = s[9] = 64 gives best = 1). A
window whose best correlation is negative gets amplitude 0 and a zero pulse. A single sample
s[7] = -300 leaves c[3] negative and every other c[f] at 0, so the fit takes phase 0 with
amplitude 0.

Pass budget
~~~~~~~~~~~

A pass takes 144/L + 10 cycles.

==============================================================  ======  ======
step                                                            L = 8   L = 4
==============================================================  ======  ======
correlation products, one point a cycle in every lane (128/L)   16      32
accumulator drain and best-phase select across lanes            2       2
residual products, pulse and input minus pulse (16/L)           2       4
squares and sum of the residual                                 3       3
threshold compare and next-pass select, in one cycle            1       1
first template word of the next pass to the lane operands       4       4
**pass**                                                        **28**  **46**
==============================================================  ======  ======

The first template word of every possible next pass (the next window, or a second pulse on
either shape) is read before the compare, so the compare only selects among words already in
flight. The loop from a pass's last residual product to the next pass's first product is then 8
cycles (squares and sum, compare, first word), inside the limit of 10 cycles that includes the
template read.

Top
---

The top holds the result merger, ``u_rbuf``, the top ring node (node 0), the TAP, the top's
MBIST engine and the crossings between ``tck`` and ``clk``.

The merger registers each partition's ``out_*`` stream at the top's edge in one skid register
stage and arbitrates round robin among the four. The winner is written to ``u_rbuf``, which is
used as a 512-word FIFO. Because the macro has one port, it is read in every cycle without a
pending write, and a one-word holding register takes a write that arrives while a read is under
way. A four-word prefetch FIFO behind the macro drives ``res_data``. The result port streams one
word a cycle with a one-cycle gap at each write, and at full load the writes average at most one
in seven cycles (four partitions at one result per 28 cycles).

The digitizer ports ``digK_*`` connect to ``u_partK`` through the top's port buffers, without a
register. ``part_id`` of ``u_partK`` is tied to K. The ring runs from the top's pins through
node 0 and then ``u_part0`` to ``u_part3`` (nodes 1 to 4) back to ``ring_out``.

Test
----

Scan
~~~~

Scan uses mux-D flops (``sg13g2_sdfrbp``), stitched by location after placement. Chains never
mix clocks, so each block has its core chains and one ``ring_clk`` chain. The TAP's flops are
not scanned because the TAP protocol tests them. Each clock gate's test enable is ``scan_en``.
The scan ports are declared in the RTL with their outputs tied low until insertion.

===============================  =========  ==============================================
figure                           value      note
===============================  =========  ==============================================
flops per chain                  600 max    560 planned, leaving room for ECOs
partition core chains            13         ``PART_CORE_CHAINS``, 6,962 clk flops
partition ring_clk chains        1
top core chains                  3          ``TOP_CORE_CHAINS``, 1,325 clk flops
top ring_clk chains              1
shift clock                      40 ns
===============================  =========  ==============================================

The chain counts come from the first synthesis (chains = flops / 560, rounded up): 13 partition
chains of at most 536 flops and 3 top chains of at most 442.

Memory BIST
~~~~~~~~~~~

Each partition has four ``psf_march`` engines, one per macro, and the top has one for
``u_rbuf``. All 17 run in parallel at ``clk`` through each macro's BIST port. They run March C-,
``{up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)}``, once with the solid
background (0 is all zeros) and once with the checkerboard (0 is 0x5555... on even addresses and
0xAAAA... on odd addresses, 1 is the complement). The solid background runs first. That is 20
operations per word, so a 512-word macro takes a little over 10,240 clk cycles (80 us).

``A_BIST_EN`` of a macro changes only with ``A_MEN`` and ``A_BIST_MEN`` low for a cycle on each
side, on an abort too.

* An engine raises ``bist_en`` only after ``run`` has been high for 2 cycles with ``bist_men``
  low, and ``bist_men`` rises a cycle after ``bist_en``. The functional enables are low whenever
  ``bist_run`` is high or any engine is active, so MBIST starts only once they are low.
* At the end, or on an abort (``run`` low), ``bist_men`` falls, ``bist_en`` falls a cycle later
  and ``active`` a cycle after that.
* ``rst_n`` stops an engine at once. ``bist_men`` and each macro's ``A_MEN`` and ``A_BIST_MEN``
  fall with the reset, and ``bist_en`` falls at the next clk edge, at which the macro samples both
  enables low. ``clk`` therefore keeps running while ``rst_n`` is asserted.
* ``done`` rises after the last read's compare is final. ``fail`` is final when ``done`` rises
  and stays until ``run`` falls. Both clear when ``run`` falls.
* A partition's ``bist_done`` is the registered AND of its four ``done``, so it rises a cycle
  after every fail bit is final.

``A_CLK`` and ``A_BIST_CLK`` of each macro are one net, so the macro's clock select cannot
glitch. ``A_BM`` and ``A_BIST_BM`` are tied high, since no write is partial, and ``A_DLY`` is
tied to 1.

While ``bist_run`` is high the block is quiet. ``in_ready`` is low, the fit in flight is aborted
and its result dropped, and the window queue, loader and output FIFO are emptied with
``out_valid`` low. In the top the merger's edge registers, the holding register, the ``u_rbuf``
FIFO and the prefetch FIFO are emptied and ``res_valid`` is low. Nothing from before MBIST is
delivered after it. The March overwrites every macro, so the templates and walk tables must be
reloaded afterwards. The configuration registers keep their values. A memory frame that the
ring accepts meanwhile waits until ``bist_run`` is low and every engine is idle, and is then
made. Register frames are made as usual.

The digitizer beat counter is reset only by ``rst_n`` and is kept through MBIST. If MBIST cut a
window (for example after the header and one sample beat), the remaining sample beats of that
window are accepted and discarded after MBIST, before a header is taken.

TAP
~~~

The TAP (IEEE 1149.1, top only) starts the engines and reads their result. There is no
boundary-scan register because the block has no pads. Its instructions and data registers are
given in the interface specification. ``RUN`` crosses from ``tck`` into ``clk`` through
``psf_sync`` and reaches every partition and the top engine as ``bist_run``. The combined done
(the AND of the four ``bist_done`` and the top engine's ``done``) crosses into ``tck`` through
``psf_sync``. The fail bits are not synchronized one by one. They are stable while done is high
and are captured in ``tck`` as data qualified by the synchronized done. ``tdo`` and ``tdo_en``
change on the falling edge of ``tck``.

Floorplan
---------

Sizes
~~~~~

The sizes come from the block owner's estimates of about 28,000 cells per partition and 16,000
in the top, 6.4 mm2 as placed, which is about 33 um2 a cell. The macro sizes are from the kit's
LEF.

===========================================  ========================  ========
item                                         size                      area
===========================================  ========================  ========
512x64 macro                                 784.48 x 191.34 um        0.150 mm2
256x32 macro                                 416.64 x 118.78 um        0.049 mm2
partition cells (28,000)                                               0.93 mm2
partition macros (three 512x64, one 256x32)                            0.50 mm2
partition at 64% utilization                 about 1,117 x 2,000 um    2.24 mm2
top cells (16,000) and ``u_rbuf``                                      0.68 mm2
top at 62% utilization                                                 1.10 mm2
channel between partitions                   20 um wide (30 um max)
die, twice as wide as tall                   about 4,530 x 2,265 um    10.3 mm2
===========================================  ========================  ========

The die width is four partitions and three channels (4 x 1,117 + 3 x 20 = 4,528 um). Its height
is a 15 um band of top rows on the north edge, the 2,000 um partitions and a south strip of
about 250 um. These are estimates. The outline is fixed at RTL freeze from the synthesized
areas, with the partitions at 64% and the south strip no taller than ``u_rbuf`` and its access
band need. The top's starting utilization, (top cells + ``u_rbuf``) over the top's rows, is
then reported against 62%. At the estimates it comes out near 57% (0.68 mm2 over about 1.20 mm2 of
rows in the strip and the north band), because the strip's height is set by ``u_rbuf`` rather
than by area.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 42cee86, the last commit that changed ``rtl/``. The outline is fixed
from the synthesized netlists of that RTL, not from the estimates above. Each partition is sized so that its cells, counted as they will be once every flop is a
scan flop, and its four macros fill 64% of its core. The die is then four partitions and three
channels wide, and half as tall as wide. The top's utilization follows from that, since the die
height leaves a south strip that is much larger than the top's own logic; the top therefore has
rows only where its logic belongs (see Top strip and north band).

==========================================  ====================  ===============
item                                        value                 area
==========================================  ====================  ===============
partition cells after scan swap             32,850 cells          695,937 um2
partition macros                            three 512x64, 256x32  499,796 um2
partition core at 64.1%                                           1,865,494 um2
partition outline                           1,040.64 x 1,806.84   1,880,270 um2
channel between partitions                  19.68 um
die width, 4 x 1,040.64 + 3 x 19.68         4,221.60 um
die height, half the width on the row grid  2,109.24 um
die                                         4,221.60 x 2,109.24   8,904,368 um2
north band above the partitions             15.12 um
south strip under the partitions            287.28 um
top cells and ``u_rbuf``                    5,646 cells           283,299 um2
top rows, sized from the netlist                                  307,824 um2
top utilization at the floorplan            61.9%
==========================================  ====================  ===============

The partition outline snaps to the kit's site (0.48 um) and row (3.78 um) grids. The partitions
sit flush against each other's channels, so the die width has no margin of its own. The south
strip is the die height less the partitions and the north band, and it must hold ``u_rbuf``
(191.34 um tall) with its 56.7 um access band and a gap of at least 37.8 um to the partitions
(39.24 um at this height). Rows over
the whole strip and the north band would give 1.08 mm2, which held the top to 23.0%. The top's
rows are therefore placed only where its cells belong and sized from the netlist to 62%, as the
next sections derive. The die area of 8,904,368 um2 (8.90 mm2) is the figure for the locked
limits.

Partition
~~~~~~~~~

The macros are placed unrotated against the partition's west edge, with their pins (all on one
long edge, on Metal2) facing a logic band. They block Metal1 to Metal4. The logic bands span
the full partition width, and the eastern 252 um beside the macros carries the north-south
routes and logic. No north-edge pin has to cross a macro.

==================  ============  ===============  =============================================
north to south      height        pins face        contents
==================  ============  ===============  =============================================
input band          83.16 um      (north edge)     66 input pins, window writer, ``u_wbuf`` read
                                                   capture registers
u_wbuf              191.34 um     north
spare band          40.68 um                       spare clusters, decap, fill
u_tpl_a             191.34 um     south
engine band         771.12 um                      the four lanes, loader, capture registers
u_tpl_b             191.34 um     north
spare band          26.30 um                       spare clusters, decap, fill
u_walk              118.78 um     south
south band          192.78 um     (south edge)     walk unit, output FIFO, ring node,
                                                   configuration registers, MBIST, south pins
**total**           **1,806.84**
==================  ============  ===============  =============================================

The heights are those of the floorplan that the flow builds, with the 3.78 um between die and
core counted in the two outer bands. The input and south bands are set at 80 and 190 um of
core, the spare bands are ten and six rows, each rounded up to the row grid at the memories'
pin edges, and the engine band takes the rest of the height.

The two spare bands separate macros that would otherwise sit back to back. ``u_wbuf`` and
``u_tpl_a`` together are 382.68 um tall, so without rows between them the middle of the pair
would be more than 150 um from any spare cell, and the same holds for ``u_tpl_b`` over
``u_walk`` (310 um). Each lane is fed from its own 16-bit slice of its macro's pins through the
capture registers. The partition's south pins lie in the part of its south edge that is clear of
``u_rbuf``.

Top strip and north band
~~~~~~~~~~~~~~~~~~~~~~~~

The partitions sit in a row 15 um below the die's north edge. That band holds the buffers of the
264 digitizer port pins (66 per partition), which land on the north edge above their own
partition. The south strip holds ``u_rbuf``, facing south toward an access band along the die's
south edge next to the result port pins, with the merger beside it. The clock pin is at the
middle of the south edge, and ``u_rbuf`` straddles the channel between ``u_part0`` and
``u_part1`` so that no partition's clock pin is above it. The result port, ring, TAP, reset and
scan pins are on the south edge. Signals use Metal1 to Metal5 at both levels.

The top has rows only where its cells have a reason to be. The rest of the strip and of the
north band has no rows: it carries the power grid, the top's routes, and Metal and Activ fill.

======================  ======================================  ===========  ====================
rows                    where                                   area, um2    for
======================  ======================================  ===========  ====================
south-edge band         two rows along the die's south edge,    31,915       buffers of the south
                        whole width (from release 2.0 a row                  port pins
                        above it and four sites in from the
                        ends)
partition-edge band     three rows under the partitions' south  47,873       edge registers,
                        edges (below their one-row keep-out),                repeaters of the
                        whole width                                          partitions' result,
                                                                             ring, scan and reset
                                                                             nets, the clock
                                                                             tree's path to the
                                                                             four partition
                                                                             clock pins
north spans             two rows over each partition's          24,542       digitizer port
                        digitizer pin span, 40 um beyond its                 buffers
                        end pins
north islands           one row, 63.84 um long, in each gap     965          spare clusters
                        between spans wider than 200 um and at
                        a die end with over 100 um to spare
access band and logic   ``u_rbuf``'s access band under it,      202,529      merger, result FIFO,
block                   from 60 um west of it, and a block                   ring node,
                        east of it over the whole strip                      registers, TAP,
                        (1,472.88 to 2,091.36 um at RTL                      self-test control,
                        freeze)                                              clock root
**total**                                                       **307,824**
======================  ======================================  ===========  ====================

The bands and islands are fixed by the pins and the spare-cell reach. The logic block takes the
rest: the floorplan computes the rows wanted, (cells after scan swap + ``u_rbuf``) / 0.62 -
``u_rbuf`` = (133,908 + 150,102) / 0.62 - 150,102 = 307,979 um2, subtracts what the bands, spans,
islands and access band hold, and sets the block's east end so that the block's rows (70 rows
between the two south bands, 264.6 um) make up the difference, to the site grid. The block starts 20 um east of ``u_rbuf``'s keep-out rather than
flush against it: the nets from the block into the access band turn the corner there, and with
the block flush global routing ended one track over on that corner after the repairs. With the
synthesized cells as placed at the floorplan (133,197 um2) that is 61.9%. The areas in the
table are measured on the floorplan, each row counted once, so the rows under ``u_rbuf`` that
lie in the south-edge band count there. The figure is over the top's rows and ``u_rbuf``: the
cells alone fill 43.3% of the rows, and the top's whole area outside the partitions (the strip,
the north band and the three channels, 1.38 mm2) is about 20% filled, because the die's size is
set by the partitions and the strip's height by ``u_rbuf`` and its access band. Every row piece is at
least 63.84 um long, so that at least one pair of the TopMetal1 straps (4 um wide, 4 um apart,
every 50.49 um) crosses it and feeds its rails.

Spare clusters in the top can sit only in these rows. Across the strip the two south bands are
about 275 um apart, so a point in the middle of the strip is some 137 um from either, and the
clusters along the bands must stand close together: the flow places them for a reach of 140 um,
which gives 116 clusters (696 cells, 7% of the top's 9,878 logic instances once routed, against
at least 1%). The north band gets its own clusters in the spans and islands.

The rows stop one row short of ``u_rbuf``, so the cells in its access band leave the row under
its 348 south-edge pins free for their Metal2 access. The channels between the partitions hold
no rows and no cells, only the power grid and routes, so the spare-cell reach is counted over the
strip and the north band. No top net runs between the strip and the north band: the digitizer
ports feed their own partitions from the north, and everything else enters from the south.

Clock tree
----------

The top's tree is an H-tree from the south-edge clock pin to the four partition clock pins, at
the middle of each partition's south edge, with equal wire to each. The top's own registers are
balanced to the partitions' latency.

=========================================  ==========
item                                       budget
=========================================  ==========
top trunk, clock pin to partition pin      1.8 ns
inside a partition                         2.8 ns
reserve for fill and decap                 0.5 ns
**insertion delay, from the block's pin**  **5.1 ns**
skew, flat over every clk sink             0.7 ns
SRAM clock lead over its own registers     0.2 to 0.4 ns
=========================================  ==========

Skew is counted over every sink of ``clk``, registers and macro clock pins, across both levels,
so the SRAM lead is part of the 0.7 ns. Each SRAM's clock is taken 0.2 to 0.4 ns ahead of its
own launch and capture registers, on the same leaf.

SRAM timing
~~~~~~~~~~~

The figures below are from the kit's Liberty files for the macros (slow corner 1.08 V, 125 C and
fast corner 1.32 V, -55 C) at a clock slew of about 0.19 ns and a 5 fF load, unless noted.

===============================================  =================  =================
figure                                           512x64             256x32
===============================================  =================  =================
clock to ``A_DOUT``, slow                        6.48 ns            5.20 ns
clock to ``A_DOUT``, slow, over the whole table  6.42 to 6.73 ns    5.13 to 5.44 ns
clock to ``A_DOUT``, fast (0.11 ns clock slew)   2.38 ns            1.91 ns
``A_DIN`` hold, slow                             1.05 to 1.11 ns    0.91 to 0.96 ns
``A_ADDR`` hold, slow                            0.85 to 1.02 ns    0.85 to 1.02 ns
``A_MEN``, ``A_WEN``, ``A_REN`` hold, slow       0.37 to 0.57 ns    0.37 to 0.57 ns
``A_DIN`` hold, fast                             0.41 to 0.48 ns    0.36 to 0.38 ns
minimum clock pulse width                        0.4 ns             0.4 ns
===============================================  =================  =================

The hold ranges run from the fastest clock and data slews to a 0.19 ns clock slew.

Each macro's read data is captured by a register at its pins, with no logic between. For the
512x64 at the slow corner the read path leaves 7.81 - 6.48 (clock to output) - 0.23
(uncertainty) - 0.32 (5% OCV on the macro's arc) - 0.32 (capture setup and the wire from the
pin) = 0.46 ns of slack at zero skew. A macro clock 0.7 ns late would lose it, so the clock lead
of 0.2 to 0.4 ns turns it into 0.66 to 0.86 ns. On the input side the lead works the other way.
Data launched 0.3 ns after the macro's clock edge with a 0.35 ns clock-to-output arrives about
0.65 ns after the edge, against a hold of up to 1.1 ns, so about one delay cell is added per
pin instead of two. That is some 2,600 delay cells over the 17 macros, and the pin-facing bands
reserve room for them. These figures are estimates until flat timing after the clock tree
measures the lead and the hold-cell count at both corners.

Partition views and flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's sign-off times each partition through its Liberty view, which holds the arcs at the
partition's ports and nothing of its register-to-register paths, while flat timing reads both
netlists with their parasitics. Both take each level's nominal extraction with its capacitance
scaled by 1.12 at the slow corner and by 0.88 at the fast corner, as each level's sign-off does,
since the kit's extraction rules hold one model. The two agree at the ports: ``make
views-check`` holds the partition's and the top's models within 25 ps of flat timing at every
port, at both corners (the README gives the worst difference). They part on the partition's own
paths. The partition's view carries those only as the clock's ``minimum_period``, which the
top's sign-off checks as a period, not as a path, so the chip's worst slack is the smaller of
the two levels' own worst slacks, which flat timing gives.

Power
-----

The power grid of a partition is Metal1 rails, Metal5 straps (which also cross the macros'
Metal4 supply pins) and TopMetal1 straps, which are the partition's supply pins. The top adds
TopMetal2 straps over the whole die and TopMetal1 in the south strip, fed at six taps per rail
on TopMetal2, at one sixth, one half and five sixths of each long edge. Wide TopMetal2 straps
keep 5 um apart where they run side by side for over 50 um.

The top's TopMetal1 can't enter a partition, so the top meets the partitions' pins on
TopMetal2 alone. The horizontal straps tie the pins together across the die, but they don't
carry current north or south. Two buses do that at the partitions' edges: a ground bus 28 um
wide across their south edge and a supply bus 12 um wide across their north edge, each lying
over the ends of the top's TopMetal1 straps and over the partitions' pins at once. Without them
the taps' current reached the partitions only through the three channels, and the top's drop was
1.8%. The supply bus is also the north strap of the supply taps, and a ground strap 2.4 um wide
at the die edge carries the north ground taps.

Static IR drop must stay within 2% per rail at 1.25 times the power of the sustained pileup
workload, with all four engines on four-pass fits. Static drop scales with current, so at the
workload's own power, which sign-off measures, the limit is 2% / 1.25 = 1.6%. The levels' drops
add, so the limit is shared out.

Power is measured over the sustained part of the testbench's workload run only. Most of that run
is the configuration load over the ring (about 318 us of its 388 us), with the engines idle, so
its average would understate the fit power. In the workload set every window of every partition
is a pileup pair (16 a partition, sent three times), and all 48 windows of each partition are
queued at once, so the window buffers stay ahead of the engines. The testbench takes the middle
half of each partition's results, where it also measures the rate, and prints the window from the
latest of the four partitions' first results in it to the earliest of their last
(``workload_steady_start_ns`` and ``workload_steady_end_ns``, 337,330 to 370,367 ns, which is
4,229 cycles). The run fails if any result in it is not a four-pass fit, and its rate of 184
cycles between results is exactly the four-pass budget, so all four engines run four-pass fits
back to back through the window. Both levels' power checks use that window.

========================  ==========  =================
level                     IR limit    at 1.2 V
========================  ==========  =================
top (pins to partition)   1.0%        12 mV
partition                 0.6%        7.2 mV
**total**                 **1.6%**    **19.2 mV**
========================  ==========  =================

Decap fills at least 5% of each partition's row area and is placed before detailed routing. At
the estimates a partition has about 1.73 mm2 of rows (2.24 mm2 less the macros), so it needs at
least 0.087 mm2 of decap.

Metal fill goes into each level's database before extraction, so that timing is signed off on
the filled layout. Activ fill goes into each level's GDS after streaming: the kit's cells, its
filler cells included, carry their own Activ, so the fill takes the space that no row covers
(the strips round the memories, the core margins, and at the top the channels and bands
without rows), in squares of 3.4 um and then 1 um, held to the kit's Activ filler rules. A
partition's GDS holds its own fill, and the top fills only outside the partitions. The die
must keep at least 35% Activ over its whole area and 25% in any 800 um window.

Spare cells
~~~~~~~~~~~

Spare-cell clusters hold a NAND2, a NOR2, an inverter, a buffer, a mux and a scan flop, with
tied inputs. They make at least 1% of each level's instances, and every point of a level must be
within 150 um of one. A square grid of pitch 210 um leaves at most 210 / sqrt(2) = 148.5 um from
any point to the nearest corner, so the clusters sit on a grid of at most 210 um. A grid point
that falls on a macro moves to the nearest row. In the spare bands between macros the clusters
are at most 200 um apart, and a point inside a 191.34 um macro is then at most
sqrt(100^2 + 95.67^2) = 138 um from one.

=========  =========  ===================  ===============================
level      instances  minimum spare cells  planned
=========  =========  ===================  ===============================
partition  28,000     280                  about 64 clusters, 384 cells
top        16,000     160                  116 clusters, 696 cells (rows)
=========  =========  ===================  ===============================

Reference model and vectors
---------------------------

``model/psf_model.py`` is the bit-exact reference model of the fit, the walk correction and the
result word, with functions that pack and unpack window beats and result words. Its
``--selftest`` option runs hand-worked cases, including the examples above. ``model/gen_cases.py``
writes the testbench's vectors into ``tests/cases`` from fixed seeds, and its ``--check`` option
confirms that the committed vectors match it.

Revision B
----------

Revision B gives each partition a sticky flag for unresolved pileups. A result with flags[1] = 1
means that the residual after pass 4 is still above the pad's threshold. In release 1.0 the host
can find such results only by scanning the result stream. In revision B it reads STATUS[9]
UNRESOLVED instead, which tells it whether one has been sent since its last clear, and clears
it with CTRL bit 1 (interface specification, section Partition registers). The top's ID reads
0x0000_0000_5053_4602, so that software can tell the revisions apart.

The change is one flop, ``status_unresolved`` in ``psf_cfg``, on ``clk`` and reset low by the
partition's synchronized ``rst_n`` like ``ctrl_enable``. It drives bit 9 of the read data of
STATUS. Its next state is taken from the first row that applies.

=============================================  ==========
condition                                      next state
=============================================  ==========
``result_unresolved``                          1
REG_WRITE of CTRL with ``cmd_wdata[1]`` set    0
otherwise                                      held
=============================================  ==========

The set strobe is formed in ``psf_part`` as ``result_unresolved = out_valid & out_ready &
out_data[63]``, at the out port, so a result counts in the cycle that the merger takes it. A
result that MBIST or ``rst_n`` drops before it leaves the output FIFO never sets the flag. The
set has priority because a clear can arrive in the same cycle as a new unresolved result, and
that result would otherwise go unreported. The interface specification, section Requests that
meet, gives that case and the cycle from which a STATUS read sees the flag.

Revision B is made as a metal-only change of release 1.0. The new flop and its gates are taken
from the spare cells that 1.0 placed in each partition, and the ID bits of the top are changed
the same way, so every base layer stays as it was signed off. In release 1.1's commit the RTL,
model and testbench of revision B are a patch on the release 1.0 tree. Since then the mainline
holds them directly and lays the block out anew.

The testbench run ``unresolved`` (``+test=unresolved``) checks the flag on windows of pad 3. It
stays 0 after clean pulses and resolved pairs, sets in the partition that sends an unresolved
result and in no other, and holds through later results. A CTRL write with bit 1 = 0 leaves it,
CTRL reads bit 1 as 0, and ENABLE still holds the engine. ``ring_rst_n`` leaves it, and
``rst_n`` alone clears it in mid-traffic. The bench sees only the block's ports, so it places the
same-cycle case as follows. Ring frames go out at a fixed phase of ``ring_clk`` against ``clk``,
which makes the core act on them a fixed number of cycles after the send, and the time at which
the window's last beat is offered sets the result's edge to the cycle. A search over that time
finds the last result that a STATUS read still returns, which is the one sent on the edge before
the read latches its data. A write sent the same way takes effect on that latching edge, so the
next result falls on the clear's own edge and must leave the flag at 1, while the one before must
leave it at 0. The ``clean``, ``workload`` and ``mixed`` runs also read the flag of every
partition at their end, the ``burst``, ``ring`` and ``backup`` runs read it as 0, and the ``ring``
run reads the new ID. The reference model gives the flag after a sequence of results and clears
(``unresolved_after`` in ``model/psf_model.py``), and its self-test covers the same cases.

Release 2.0 power plan
----------------------

Release 2.0 keeps revision B's function, registers and identifiers and lowers the power of the
sustained pileup workload on a new layout of both levels. The goal is 85% of release 1.1's power
over the same window: at most 43.5 mW a partition (51.22 mW in 1.1) and 182.3 mW for the block
(214.55 mW). The measurement stays as it was for 1.1: the power check's mode, corner, workload run
and window, the clock period and the activity source.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The power check of release 1.1's partition (run part-b2) gives 41.8 mW internal, 9.4 mW switching
and 0.02 mW leakage. By cell class it is 23.6 mW in registers, 13.1 mW in the macros, 9.5 mW in
the clock network and 5.0 mW in logic. An ungated register costs about 5 uW at 128 MHz whether
its data changes or not, nearly all of it at its clock pin. The five largest items are these.

=====================================  ========  ==============================================
item                                   mW        cause
=====================================  ========  ==============================================
``u_tpl_a`` and ``u_tpl_b`` reads      12.7      every engine read enables both macros, but
                                                 each read uses the word of one of them only
clock network                          9.4       1,290 buffers, most under ungated registers
fit lanes' registers                   10.3      busy through the whole window, already gated
                                                 where they hold data (kept points)
MBIST engines, four                    3.3       580 registers clocked in every cycle while
                                                 no self-test runs (``dout_q`` follows the
                                                 macro's output on every template read)
walk unit and output FIFO              2.9       577 registers loaded or shifted in every
                                                 cycle, used for one result in about 184
=====================================  ========  ==============================================

A read of the template macros at 72% of cycles costs 68.9 pJ a macro at the typical corner, which
is 6.35 mW a macro. In a pass, the reads at steps 0 to 13 and the first-word reads (window,
``FETCH_LOW``, ``FETCH_HIGH``, and the address-1 read of a new pass) feed phases 0 to 3, which
only ``u_tpl_a`` holds, and the reads at steps 14 to 29 feed phases 4 to 7, which only ``u_tpl_b``
holds. The other macro's word is captured in ``pin_a`` or ``pin_b`` and never selected.

Changes
~~~~~~~

=====  ======================================================================  =============
item   change                                                                  expected
=====  ======================================================================  =============
P1     The engine asks for each template macro on its own                      -6.3 mW
       (``tpl_read_a``, ``tpl_read_b``). A step read whose word lands in
       half 1 (issued at steps 14 to 29, where step + 2 reaches 16)
       enables ``u_tpl_b`` only, and every other engine read ``u_tpl_a``
       only. With eight lanes there is one half, and every read enables
       both. ``pin_a`` and ``pin_b`` load in the cycle after a read of
       their own macro, each through its own clock gate.
P2     Each MBIST engine's registers sit behind clock gates: the               -3.2 mW
       operation registers load while the port opens or marches,
       ``dout_q`` and the due expected value on a compare sent, the sent
       expected value on a compare issued, and the sequencer, with
       ``bist_en``, ``bist_men`` and the compare flags, whenever it is out
       of ``IDLE``, asked to run, or holds ``done``, ``fail``,
       ``finished`` or a compare.
P3     The output FIFO's three ring entries each load through a gate           -1.0 mW
       enabled by a write to that entry, and ``out_data`` through one
       enabled by a new head word.
P4     In the walk unit, the bin and interpolation registers load only         -1.3 mW
       while ``busy``, ``capture`` only in the cycle after the walk memory
       was enabled, the walk memory's address, data and write registers
       only when the memory is enabled in the next cycle, and the result's
       intake, pulse and time registers on their own load conditions.
=====  ======================================================================  =============

All four cut the clock network too, since the tree builder hangs the gated registers below their
gate, and the same MBIST engine serves ``u_rbuf`` at the top. Together they should take the
partition to about 40 mW and the block to about 170 mW. Every gate is the existing
``psf_clock_gate`` wrapper, whose test enable is ``scan_en``, so scan shift clocks every register
as before and the new registers join the chains.

Each change keeps every value that a port, a register read or a later stage can see. P1 keeps
the configuration's access to the macros as it is: the engine's two requests together stand
where ``tpl_read`` stood, so a configuration access still waits for a cycle with no engine read
of either macro. The request flops are registers at the macro pins, as ``tpl_read`` was, so the
macros' ``A_MEN`` setup is met the same way. In P2 to P4 a gated register holds its value in a
cycle where the old register would have loaded one that no later logic reads, which the next
table works through for the cases that need care.

====================================  ==========================================================
case                                  what holds
====================================  ==========================================================
first cycle after ``rst_n``           every gated register with a reset is reset as before.
                                      Those without one (``capture``, ``dout_q``, the MBIST
                                      operation registers, the walk unit's port, bin,
                                      interpolation and result registers) are read only after
                                      a load.
self-test (``bist_run``)              the engine makes no reads, so neither macro is enabled
                                      by it, and the MBIST engine's gates open from ``run``.
                                      ``bist_men`` stays in the sequencer with its reset, so
                                      ``rst_n`` in mid-March drops it at once. ``bist_en`` is
                                      reset at the next clk edge, on the sequencer's gate,
                                      which stays open while ``bist_en`` is high.
scan shift (``scan_en`` = 1)          every gate is open, the chains shift as before
scan capture                          the gates follow their functional enables
a template read for configuration     its word is captured by the template port's own
                                      registers on the configuration read, as before, not by
                                      ``pin_a`` or ``pin_b``
a walk-table read for configuration   ``capture`` loads after every enabled cycle of the walk
                                      memory, a configuration read included
macro output after a write            not used, as before
====================================  ==========================================================

The gate enables come from registers or from the state compare of the same cycle, as the
existing gates' do. The latch in ``sg13g2_slgcp_1`` is open while the clock is low, so an enable
must settle before the rising edge at the gate: each enable path has 7.8125 ns less the
uncertainty (0.23 ns), the lead of the gate's clock over the registers that launch the enable,
OCV and the gate's setup. The sign-off's timing checks every gate's enable in each mode, the
MBIST engines' ``run`` from the partition's ``bist_request`` among them.

Floorplan
~~~~~~~~~

Both levels are laid out anew with the same outlines, and the partitions stay where they are.
Every shape lies inside its die. The partition's rows already keep a margin on every side. The
top's core starts a row above the south edge, so the bottom row's rail and its vias no longer
reach past it, and the top's rows stop four sites short of the east and west edges, where the
cells' wells and implants reached past the die. The top's hand-off abstract then obstructs
exactly its die. The partition's abstract is unchanged: it obstructs Metal1 to TopMetal1 over its
die, and the top's TopMetal2 meets its TopMetal1 pins through TopVia2. The partition's memory arrangement and bands stay as in the Floorplan section, and the
global-route overflow east of the memory stack at ``u_tpl_b``'s pin edge gets one attempt at its
cause, from the congestion map of the new layout.
