Integration notes
=================

These notes are for the chip integrator. Ports, registers and word formats are in the interface
specification, and budgets and the floorplan in the specification.

Placement on the chip
---------------------

The block is one rectangle, twice as wide as it is tall, placed with its north edge against the
digitizer array. Each digitizer port ``digK_*`` enters on the north edge above partition K. The
result port, the ring, the TAP, the clock, the resets and the scan ports are on the south edge,
with ``clk`` at the middle of that edge. Signals use Metal1 to Metal5. TopMetal1 and TopMetal2
carry power, and the chip grid feeds each rail through six taps on TopMetal2, three on each long
edge, at one sixth, one half and five sixths of its length. Each tap is a 20 um pin on the
rail's TopMetal2 strap nearest that edge:

======  =========================  =============================
rail    x (um)                     y of the strap (um)
======  =========================  =============================
VDD     703.6, 2110.8, 3518.0      0.0 to 8.0; 2088.5 to 2100.5
VSS     703.6, 2110.8, 3518.0      14.0 to 22.0; 2105.6 to 2108.0
======  =========================  =============================

Clocks and resets
-----------------

``clk`` shares its root with the digitizer columns and the serializer. The block's insertion
delay from its ``clk`` port is budgeted at 5.1 ns at most, so that the three balance. ``ring_clk``
and ``tck`` are asynchronous to ``clk`` and to each other. Each reset must stay low for at least
400 ns. After ``rst_n`` the digitizer must restart at a header beat.

Bring-up
--------

After reset every engine is disabled (CTRL.ENABLE = 0). Load each partition's templates, walk
table, thresholds and switch levels over the ring, then set CTRL.ENABLE. A frame that comes back
with REFUSED set must be sent again. Register and memory reads return their data in a later
COLLECT frame to the same node. After memory self-test the templates and walk tables must be
loaded again, since the test overwrites every macro.

Test
----

Scan uses mux-D flops with ``scan_en`` and ``test_mode``, in chains of at most 600 flops that each
stay on one clock. The top's own chains are ``scan_in[3:0]``, and partition K's fourteen chains
follow at ``scan_in[4 + 14K +: 14]``, the last of each group on ``ring_clk``. Memory self-test is
started and read through the TAP (instructions MBIST_CTRL and MBIST_STATUS). The TAP has no
boundary-scan register, because the block has no pads.
