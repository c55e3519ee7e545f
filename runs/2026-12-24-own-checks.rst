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
=================================  ==================================================  ==============================

The row on inverter pairs was a false failure of the check rather than a bad input: repair had buffered
a chain net through an inverter pair, and the check stopped at the first inverter. Note that
an odd number of inverters on a chain inverts the shifted data; the scan shift simulation,
still to be written, must allow for it.
