Quemado-PSF interface
=====================

This document gives what is seen at the ports of ``psf_part`` and ``psf_top``: the signals,
the word formats, the time and amplitude arithmetic, the configuration ring and its register and
memory maps, and the TAP. The last section gives the outcome wherever two requests can meet on
one address or resource. The fit itself and every timing figure are in the specification.

All valid/ready ports transfer a word on a rising clock edge where both valid and ready are high.
Once valid is high, the sender holds it and the data unchanged until the transfer. Resets are
active low. Bit 0 of every field is its least significant bit.

Ports
-----

psf_part
~~~~~~~~

=================  ===  =====  ========  ======================================================
port               dir  width  clock     function
=================  ===  =====  ========  ======================================================
clk                in   1                core clock
rst_n              in   1      clk       core reset, released through the partition's own
                                         synchronizer
ring_clk           in   1                ring clock
ring_rst_n         in   1      ring_clk  ring reset, released through the partition's own
                                         synchronizer
test_mode          in   1      static    bypasses the reset synchronizers
scan_en            in   1      clk       scan shift enable, also the clock gates' test enable
scan_in            in   14     clk       ``PART_SCAN_CHAINS`` chains, core chains first, the
                                         ``ring_clk`` chain last
scan_out           out  14     clk       as ``scan_in``, tied low until insertion
part_id            in   2      static    partition number K, upper bits of the result's pad
in_data            in   64     clk       window beats
in_valid           in   1      clk
in_ready           out  1      clk
out_data           out  64     clk       result words
out_valid          out  1      clk
out_ready          in   1      clk
ring_in            in   8      ring_clk  ring byte from the previous node
ring_in_valid      in   1      ring_clk
ring_out           out  8      ring_clk  ring byte to the next node, one ``ring_clk`` stage later
ring_out_valid     out  1      ring_clk
bist_run           in   1      clk       starts MBIST (level), synchronized in the top
bist_done          out  1      clk       all four engines done, fail bits final
bist_fail          out  4      clk       bit 0 ``u_wbuf``, 1 ``u_tpl_a``, 2 ``u_tpl_b``,
                                         3 ``u_walk``
=================  ===  =====  ========  ======================================================

The last scan chain of each block holds the ``ring_clk`` flops and shifts on ``ring_clk``.

psf_top
~~~~~~~

=================  ===  =====  ========  ======================================================
port               dir  width  clock     function
=================  ===  =====  ========  ======================================================
clk                in   1                core clock
rst_n              in   1      clk       core reset of the top and all partitions
scan_en            in   1      clk       scan shift enable
test_mode          in   1      static    bypasses the reset synchronizers
scan_in            in   60     clk       ``ALL_SCAN_CHAINS`` chains
scan_out           out  60     clk       tied low until insertion
digK_data          in   64     clk       window beats for ``u_partK`` (K = 0 to 3)
digK_valid         in   1      clk
digK_ready         out  1      clk
res_data           out  64     clk       result words of all partitions
res_valid          out  1      clk
res_ready          in   1      clk
ring_clk           in   1                ring clock
ring_rst_n         in   1      ring_clk  ring reset of the top and all partitions
ring_in            in   8      ring_clk  ring byte from the host
ring_in_valid      in   1      ring_clk
ring_out           out  8      ring_clk  ring byte back to the host, five stages later
ring_out_valid     out  1      ring_clk
tck                in   1                TAP clock
trst_n             in   1      tck       TAP reset, direct
tms                in   1      tck
tdi                in   1      tck
tdo                out  1      tck       changes on the falling edge of ``tck``
tdo_en             out  1      tck       high only in Shift-IR and Shift-DR, changes with
                                         ``tdo``, falls at once when ``trst_n`` is asserted
=================  ===  =====  ========  ======================================================

``scan_in`` and ``scan_out`` of the top hold the top's own chains in bits [3:0] (core chains
first, the ``ring_clk`` chain in bit 3), followed by the chains of ``u_part0`` to ``u_part3``,
14 bits each, starting at bit 4 + 14K. The widths follow the chain counts in ``psf_pkg``, which
are set after the first synthesis.

Windows
-------

A window is four beats on the input port: a header and three sample beats.

======  ========  ================================================
beat    bits      field
======  ========  ================================================
header  [15:0]    time stamp ts, unsigned, in samples
header  [19:16]   local pad, 0 to 15
header  [63:20]   ignored
======  ========  ================================================

The three sample beats form the 192-bit vector S = {beat 3, beat 2, beat 1}, where beat 1 is the
first sample beat. Sample k (k = 0 to 15) is S[12k+11:12k], a signed two's-complement 12-bit
value. Samples 5 and 10 straddle two beats.

=======  ==========  ==========================================================
beat     bits        samples
=======  ==========  ==========================================================
1        [59:0]      samples 0 to 4 (sample 0 in [11:0])
1        [63:60]     sample 5 bits [3:0]
2        [7:0]       sample 5 bits [11:4]
2        [55:8]      samples 6 to 9 (sample 6 in [19:8])
2        [63:56]     sample 10 bits [7:0]
3        [3:0]       sample 10 bits [11:8]
3        [63:4]      samples 11 to 15 (sample 15 in [63:52])
=======  ==========  ==========================================================

``in_ready`` is low while ``u_wbuf`` is full (128 windows), in each cycle in which the loader
reads ``u_wbuf``, while the partition's synchronized reset is asserted, and while ``bist_run`` is
high or an MBIST engine is active. At full load the loader takes 4 cycles in 28. A window is
committed to the queue only when its last beat is written. The loader holds up to two more, with
ENABLE = 0 too, so a disabled partition takes 130 windows before ``in_ready`` stays low.

The partition counts beats from ``rst_n`` on, so after ``rst_n`` the digitizer must restart at
a header. The count is kept through MBIST (see section Requests that meet).

Results
-------

A partition sends one result word per window, in window order. A single pulse has flags 00 and
zero second-pulse fields.

========  ===========  ==========================================================
bits      field        meaning
========  ===========  ==========================================================
[5:0]     pad          global pad number {part_id[1:0], local pad[3:0]}
[25:6]    time1        time of pulse 1, sixteenths of a sample, 20 bits
[45:26]   time2        time of pulse 2, 0 for a single pulse
[53:46]   amplitude1   amplitude byte of pulse 1
[61:54]   amplitude2   amplitude byte of pulse 2, 0 for a single pulse
[63:62]   flags        see below
========  ===========  ==========================================================

=====  ==================================================================
flags  meaning
=====  ==================================================================
00     single pulse, residual energy at or below the pad's threshold
01     pileup, resolved into two pulses
11     pileup, two pulses fitted but the residual is still above threshold
10     never sent
=====  ==================================================================

Time and amplitude
------------------

The fit gives each pulse a phase f (0 to 7) and a 13-bit amplitude a (0 to 8191). The result
fields are formed as follows, with ``>>>`` an arithmetic shift right (floor) and every
difference taken exactly before the modulo.

.. code-block:: text

   amp8(a)    = min(255, a >> 4)
   raw(f)     = (ts * 16 + 2 * f) mod 2^20
   i          = amp8 >> 3,  fr = amp8 & 7
   corr       = W[p][31]                                       if i = 31
              = W[p][i] + (((W[p][i+1] - W[p][i]) * fr + 4) >>> 3)  otherwise
   time(f, a) = (raw(f) - corr) mod 2^20

W[p][b] is the walk table of pad p, 32 signed 16-bit bins in sixteenths of a sample. The
correction is subtracted, so a positive bin moves the time earlier. Bin 31 has no upper
neighbour, so amplitude bytes 248 to 255 take W[p][31] without interpolation. The time wraps
modulo 2^20 in both directions. For a pair, both pulses use the same ts and the same pad's table.

Examples, with W[p][0] = 40, W[p][1] = 32, W[p][30] = -22 and W[p][31] = -100:

=====  ====  =====  ==================================  ==========  ===========
ts     f     a      amplitude byte, bin, fraction       corr        time
=====  ====  =====  ==================================  ==========  ===========
1234h  2     100    6, 0, 6: 40 + ((-8 x 6 + 4) >>> 3)  34          12322h
0      0     100    6, 0, 6                             34          FFFDEh
FFFFh  7     4095   255, 31 (no interpolation)          -100        00062h
any    any   3959   247, 30, 7: -22 + (-542 >>> 3)      -90         raw(f) + 90
=====  ====  =====  ==================================  ==========  ===========

For a single pulse on ``u_part1``, local pad 3, the first row gives the result word
0x000180000048C893.

Memories
--------

Template memory
~~~~~~~~~~~~~~~

T[p][h][f][k] is point k (0 to 15) of phase f (0 to 7) of shape h (0 low, 1 high) of pad p, a
signed 16-bit Q1.15 value.

========  =====================  ====================================================
macro     word address [8:0]     data
========  =====================  ====================================================
u_tpl_a   {p[3:0], h, k[3:0]}    bits [16j+15:16j] = T[p][h][j][k], j = 0 to 3
u_tpl_b   {p[3:0], h, k[3:0]}    bits [16j+15:16j] = T[p][h][4+j][k], j = 0 to 3
========  =====================  ====================================================

Walk table
~~~~~~~~~~

========  =====================  ====================================================
macro     word address [7:0]     data
========  =====================  ====================================================
u_walk    {p[3:0], j[3:0]}       bits [15:0] = W[p][2j], bits [31:16] = W[p][2j+1]
========  =====================  ====================================================

An odd bin below 31 needs the next word too, so it takes two reads.

Configuration ring
------------------

The ring is byte wide and runs on ``ring_clk``. Each node registers the stream once, so a frame
passes a node in one ``ring_clk`` cycle and returns on the top's ``ring_out`` five cycles after
it entered ``ring_in``. A node passes frames for other nodes unchanged.

============  =========================
node          block
============  =========================
0             top
1 to 4        ``u_part0`` to ``u_part3``
5 to 7        none (frames pass through)
============  =========================

Frames
~~~~~~

A frame is 11 bytes on 11 consecutive ``ring_clk`` cycles with valid high, and frames are
separated by at least one cycle with valid low. A node counts bytes from the first valid byte
after a cycle with valid low.

=====  ================================
byte   contents
=====  ================================
0      header
1      address[7:0]
2      address[15:8]
3      data[7:0]
4-9    data[15:8] to data[55:48]
10     data[63:56]
=====  ================================

=====  =========  ============================================================
bits   field      meaning
=====  =========  ============================================================
[7:5]  node       target node
[4:2]  op         operation
[1]    REFUSED    set by the target node when it does not take the frame
[0]    DONE       set by the target node when a COLLECT returns read data
=====  =========  ============================================================

The host sends both status bits as 0.

===  =========  ================================================================
op   name       action at the target node
===  =========  ================================================================
0    NOP        none
1    REG_WRITE  write data to the register at address
2    REG_READ   read the register at address, to be collected
3    MEM_WRITE  write data to the memory word at address
4    MEM_READ   read the memory word at address, to be collected
5    COLLECT    return the read data of the last accepted read
6-7  reserved   none, passed unchanged
===  =========  ================================================================

A REG_WRITE, REG_READ, MEM_WRITE or MEM_READ is accepted only if no request of the node is
pending (its handshake has fully returned to idle) and the node's core is out of reset. The node
decides at the header byte. An accepted frame's operation, address and data are captured as they
pass, and the request to the core is raised after the last byte. A frame that is not accepted is
forwarded with REFUSED = 1, and the node's held registers stay unchanged. The host repeats
refused frames. An accepted read clears the node's read-data-valid flag.

A COLLECT with read-data-valid set is forwarded with bytes 3 to 10 replaced by the read data and
DONE = 1, and the flag is cleared. Otherwise it passes unchanged with DONE = 0, and the host
repeats it later. A COLLECT is never refused.

The host sends at most one frame to a given node every 32 ``ring_clk`` cycles, header to header,
and waits the same 32 cycles from a read to its COLLECT. A frame sent earlier is refused while the
node's request is still pending, and is never lost. Frames for other nodes may follow back to
back, one idle cycle apart. A write takes at most about 28 ``ring_clk`` cycles from its header to
the idle handshake, even when the configuration access waits a whole pass for a spare macro cycle
at L = 4, so 32 cycles always find the node idle, except while MBIST runs. A memory access then
waits for the end of MBIST (see section Requests that meet).

Partition registers (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ==========  ====  =====================  ==========================================
address            name        type  reset                  contents
=================  ==========  ====  =====================  ==========================================
0x000              CTRL        rw    0                      bit 0 ENABLE, the engine may start windows,
                                                            bit 1 CLEAR_UNRESOLVED (revision B only)
0x001              STATUS      ro                           [7:0] windows in ``u_wbuf`` not yet read
                                                            by the loader (0 to 128),
                                                            [8] engine busy, [9] UNRESOLVED
                                                            (revision B only)
0x010 + p          THRESH[p]   rw    0xFFFFFFFF             [31:0] residual-energy threshold, unsigned
0x020 + p          SWITCH[p]   rw    0x7FFF                 [15:0] shape switch level, signed
other                          ro                           reads 0, writes ignored
=================  ==========  ====  =====================  ==========================================

Bits above a register's width read 0 and are ignored on writes. The registers are in the
``clk`` domain and return to their reset values on ``rst_n``.

Revision B adds the two bits below. In release 1.0 both read 0 and a write of CTRL bit 1 is
ignored.

========  ===  ================  ===============================================================
register  bit  name              function (revision B only)
========  ===  ================  ===============================================================
CTRL      1    CLEAR_UNRESOLVED  a REG_WRITE of CTRL with this bit set clears UNRESOLVED. It
                                 reads 0, and bit 0 is written with every CTRL write as before.
STATUS    9    UNRESOLVED        set when the partition sends a result with flags[1] = 1 (a
                                 transfer at its out port with ``out_data[63]`` high), held
                                 through later results, cleared by CLEAR_UNRESOLVED and by
                                 ``rst_n``, reset value 0
========  ===  ================  ===============================================================

A host that polls the partitions learns from UNRESOLVED that a pileup was left unresolved since
its last clear, without scanning the result stream. Every CTRL write also writes ENABLE, so the
bit is cleared with the engine running by writing 0x3, while 0x2 clears it and stops the engine.
``ring_rst_n`` leaves it unchanged.

Partition memory (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  =========  =====================  ========================================
address[11:10]      memory     word address           data
==================  =========  =====================  ========================================
0                   u_tpl_a    address[8:0]           [63:0]
1                   u_tpl_b    address[8:0]           [63:0]
2                   u_walk     address[7:0]           [31:0], [63:32] read 0, ignored on write
3                   none                              reads 0, writes ignored
==================  =========  =====================  ========================================

Address bits [15:12], bit 9 for ``u_tpl_a`` and ``u_tpl_b``, and bits [9:8] for ``u_walk``, are
ignored.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

=======  ============  ====  ======================================================
address  name          type  contents
=======  ============  ====  ======================================================
0x000    ID            ro    identification, its low byte the revision (see below)
0x001    RESULT_LEVEL  ro    words in the ``u_rbuf`` FIFO, the holding register and
                             the prefetch FIFO (0 to 517, and 517 once results have
                             backed up)
other                  ro    reads 0, writes ignored
=======  ============  ====  ======================================================

===========  =====================
revision     ID reads
===========  =====================
1.0          0x0000_0000_5053_4601
B            0x0000_0000_5053_4602
===========  =====================

The top has no configuration memory. A MEM_READ to node 0 is accepted and collects 0, and a
MEM_WRITE is accepted and ignored.

TAP
---

The TAP follows IEEE 1149.1. The instruction register is 4 bits and captures 0001. Data
registers shift least significant bit first. ``trst_n`` puts the TAP into Test-Logic-Reset, with
IDCODE selected and RUN = 0. RUN also clears whenever the TAP is in Test-Logic-Reset.

============  ======  ==============  =====================================================
instruction   code    data register   function
============  ======  ==============  =====================================================
IDCODE        0001    32 bits         captures 0x15053001, selected in Test-Logic-Reset
MBIST_CTRL    1000    1 bit           RUN, captures the current RUN, updated at Update-DR
MBIST_STATUS  1001    18 bits         captured at Capture-DR, read only
BYPASS        1111    1 bit           captures 0
other codes   others  1 bit           as BYPASS
============  ======  ==============  =====================================================

The IDCODE is {version 4'h1, part number 16'h5053, manufacturer 11'h000, 1}. The manufacturer
code is assigned at chip integration.

MBIST_STATUS
~~~~~~~~~~~~

=====  ===================================================
bits   contents
=====  ===================================================
0      done, all 17 engines finished
1      ``u_part0`` ``u_wbuf`` fail
2      ``u_part0`` ``u_tpl_a`` fail
3      ``u_part0`` ``u_tpl_b`` fail
4      ``u_part0`` ``u_walk`` fail
5-8    ``u_part1``, in the same order
9-12   ``u_part2``, in the same order
13-16  ``u_part3``, in the same order
17     top ``u_rbuf`` fail
=====  ===================================================

The fail bits are captured as data qualified by the synchronized done, so they read 0 while
done reads 0. Writing RUN = 1 starts all engines, and the status reads done = 1 once the March
has finished in every macro. Writing RUN = 0 clears done and the fail bits and leaves MBIST.
The status is read while RUN = 1, for the reason given in the specification, section Resets in
the middle of a crossing.

Requests that meet
------------------

============================================  ============================================================
requests                                      outcome
============================================  ============================================================
loader read and input write on ``u_wbuf``     the loader goes first, ``in_ready`` is low in that cycle
engine read and configuration access on       the engine goes first, the configuration access takes the
``u_tpl_a`` or ``u_tpl_b``                    next cycle without an engine read
walk-unit read and configuration access on    the walk unit goes first
``u_walk``
template or walk-table load during a fit      the fit may use old or new words, word by word. Loads are
                                              meant for CTRL.ENABLE = 0.
THRESH or SWITCH write during a fit           the fit reads THRESH[p] and SWITCH[p] once, when the engine
                                              takes the window, so every pass uses the old value or
                                              every pass the new
CTRL.ENABLE cleared during a fit              the fit finishes and its result is sent, then the engine
                                              idles
results of several partitions at the merger   round robin. Order is kept within a partition and is free
                                              between partitions.
``u_rbuf`` read and write in one cycle        the write goes to the holding register, and the output
                                              shows a one-cycle gap at each write
``res_ready`` held low                        results back up through ``u_rbuf``, the merger and the
                                              output FIFOs, then the engines wait and ``in_ready``
                                              falls when ``u_wbuf`` is full. No result is lost.
MBIST and traffic                             quiet state (specification, section Memory BIST): the fit
                                              in flight is dropped, every queue is emptied, nothing from
                                              before MBIST is delivered after it, templates and walk
                                              tables must be reloaded
MBIST started mid-window                      the beat count is kept. After MBIST the rest of the cut
                                              window is accepted and discarded, and the next header
                                              starts a new window.
``rst_n`` mid-window                          the partial window is lost, and the digitizer restarts at
                                              a header
frame to a node with a pending request        refused (REFUSED = 1), held registers unchanged
(which a frame sent within 32 cycles of the
last can find)
frame to a node whose core is in reset        refused (REFUSED = 1), held registers unchanged
memory access while MBIST runs                accepted as usual. The access waits until ``bist_run`` is
                                              low and every engine is idle, and is then made. Until
                                              then the node's request stays pending, so it refuses
                                              further access frames and a COLLECT passes with
                                              DONE = 0. Register frames to an idle node are made as
                                              usual.
COLLECT before the read has completed         passes with DONE = 0, the host repeats it
read accepted while older read data is        the older data is lost
uncollected
frame or handshake cut by ``ring_rst_n``      the frame is lost. Only the bytes that had already left
                                              on ``ring_out`` before the reset are seen, and nothing of
                                              the frame returns after it. A write whose request was
                                              already raised is made once or not at all.
CLEAR_UNRESOLVED and a result with            the set wins and UNRESOLVED ends 1, so no unresolved
flags[1] = 1 on the same ``clk`` edge         result goes unreported. A result sent one edge earlier is
(revision B only)                             cleared by the write.
REG_READ of STATUS and a result with          edge 0 is the first ``clk`` edge at which the partition's
flags[1] = 1 (revision B only)                synchronizer samples the node's raised request. The core
                                              starts the access on edge 2 and latches the read data on
                                              edge 3, which is also the edge on which a REG_WRITE of
                                              CTRL takes effect. The read returns UNRESOLVED = 1 for a
                                              result sent at the out port on edge 2 or earlier. A
                                              result sent on edge 3 or later is seen by the next read.
============================================  ============================================================
