The project's own checks on bad inputs
======================================

Each check that the project writes was run once on an input that it must reject, and failed
as it should. None of the bad inputs is kept.

=================================  ==================================================  ==============================
check                              bad input                                           result
=================================  ==================================================  ==============================
``model/psf_model.py --selftest``  one expected result word corrupted (--flip-bit 7)   ``FAIL single word``, exit 1
``model/gen_cases.py --check``     one line of ``clean_res1.hex`` edited in a copy;    ``differs`` and ``missing``,
                                   then one file deleted                               exit 1 both times
``scripts/check_floorplan.py``     a placed partition DEF with ``u_tpl_a`` turned      ``FAIL orientation u_tpl_a``,
                                   from N to S                                         exit 1
``scripts/check_floorplan.py``     a top DEF with TopMetal2 straps 1 um apart          ``FAIL`` on TopMetal2 spacing
``scripts/check_floorplan.py``     the partition after timing repair put inverter      chain structure failed; the
                                   pairs into scan paths (commit e3267f8's run)        tracing now follows inverters
``psf_xcheck_tb`` (make xcheck)    ``+skip_reset``: no reset applied                   ``XCHECK FAIL``, dig_ready and
                                                                                       res_valid unknown, exit 1
``scripts/check_clock.py``         the first routed layout (commit abce723), and a     ``FAIL`` on u_wbuf's lead
                                   report with an unparsed line                        (0.04 ns) and shift recovery
                                                                                       (-3.3 ns); ``unparsed line``
``scripts/check_route.py``         a copy of the partition's results with one router   two ``FAIL`` lines, exit 1
                                   violation and the slow WNS set to -0.012 ns
``check_floorplan.py --final``     the placed partition DEF, which has no decap        ``FAIL decap share``, 0.00%
``make eqcheck``                   copies of ``final.v``: an inverter swapped for a    partition ``INCONCLUSIVE``
                                   buffer (partition), a21oi pins A1 and B1 swapped    (exit 2), top
                                   (top)                                               ``NOT-EQUIVALENT``; both FAIL
``make scan-sim``                  a partition copy with one chain flop's SCE tied     ``SCAN FAIL``, 1 of 14 and 4
                                   low; one with a chain link moved; a chain file      of 60 chains; ``SCAN CHAINS
                                   with a wrong length or inversion                    FAIL`` (fork); ``SCAN FAIL``
``make gls``                       the self-test run given ``+mbist_fault``            ``BENCH FAIL mbist``
``make gls-xcheck``                ``+skip_reset``                                     ``XCHECK FAIL``, 400 cycles
``scripts/check_antenna.py``       a small layout with three gates on long Metal1      ``FAIL``, 7 of 31 categories
                                   wires (no diode, a diode joined only on Metal2,     (worst ratio 400.5)
                                   a ratio of 210)
=================================  ==================================================  ==============================

The row on inverter pairs was a false failure of the check rather than a bad input: repair had buffered
a chain net through an inverter pair, and the check stopped at the first inverter. Note that
an odd number of inverters on a chain inverts the shifted data. The chain trace behind the
scan shift simulation counts inversions, and no chain of the routed layouts inverts (18 links
hold inverter pairs).
