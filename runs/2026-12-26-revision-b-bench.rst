Revision B in the testbench
===========================

Revision B adds STATUS[9] UNRESOLVED and CTRL bit 1 CLEAR_UNRESOLVED to each partition and moves
the top's ID to 0x0000_0000_5053_4602. Its RTL, model and testbench are the patch
``eco/revb.patch``, made against commit 1e62b8a in a separate work tree and checked to apply with
``patch -p1`` on a fresh ``git archive HEAD`` of e8c0dae, which has the same RTL, model,
testbench, designs and vectors. No vector was added. The new run ``unresolved`` takes its flags
00, 01 and 11 results from the ``clean`` and ``workload`` sets, which share one configuration.

The RTL change is one flop, ``status_unresolved`` in ``psf_cfg``, and one strobe,
``result_unresolved = out_valid & out_ready & out_data[63]`` in ``psf_part``, which enters
``psf_cfg`` as a new input. The flop is set by the strobe, cleared by a REG_WRITE of CTRL with
``cmd_wdata[1]`` set, and read as bit 9 of STATUS. The set has priority.

Bench
-----

``make bench`` in the patched tree, Verilator, every entry of the top's design file:

=================================  ==========  =========  ================
run                                result      simulated  results checked
=================================  ==========  =========  ================
clean                              BENCH PASS  357 us     384
workload                           BENCH PASS  392 us     192
burst                              BENCH PASS  445 us     1,200
results                            BENCH PASS  493 us     1,692
backup                             BENCH PASS  383 us     575
reset                              BENCH PASS  1,165 us   268
ring                               BENCH PASS  413 us     0
tap                                BENCH PASS  131 us     0
mbist                              BENCH PASS  613 us     144
mbist_fault, ``u_part2.u_tpl_b``   BENCH PASS  95 us      0
mixed                              BENCH PASS  722 us     661
unresolved (new)                   BENCH PASS  411 us     60
=================================  ==========  =========  ================

The twelve runs took 31 s together on an idle machine, 2.1 s of it for ``unresolved``, and
passed again in a fresh copy of e8c0dae with the patch applied. The ``clean`` and ``workload``
runs print the same FIGURE lines as on the unpatched tree, since the new STATUS reads come after
them. The ``unresolved`` run also passed in the four-state simulator (``tb/files.f``, seed 1).

The timed part of ``unresolved`` found the read's edge by bisection and then placed the three
clears on it:

.. code-block:: text

   read, result 475 cycles after the aligned edge: UNRESOLVED 1
   read, result 476 cycles after the aligned edge: UNRESOLVED 0
   a STATUS read sees results up to 475 cycles after the aligned edge
   clear, result 475 cycles after the aligned edge: UNRESOLVED 0
   clear, result 476 cycles after the aligned edge: UNRESOLVED 1
   clear, result 477 cycles after the aligned edge: UNRESOLVED 1
   rst_n with 20 of 24 unresolved results still to come

A scratch build with signals of ``u_part2`` traced (not kept) showed that each of these tries
met the edge it stood for. The partition's synchronizer first sampled the request on edge S, the
core raised ``cmd_valid`` on S + 2 and served the access on S + 3, and the result left the out
port on S + 2 (read at 475), S + 3 (read at 476 and clear at 476), S + 2 (clear at 475) and S + 4
(clear at 477). This is the timing that the interface specification gives in section Requests
that meet.

The sign-off smoke check of the partition on the patched tree, ``signoff run
signoff/psf_part.toml --only lock,design,bench``, gave ``SIGNOFF PARTIAL``, with lock 3 of 3,
design 14 of 14 and bench 15 of 15 items passed (11 runs, 17.2 s of simulation).

A first version of the run watched ``u_cfg`` and the out port through a module bound into
``psf_part``. The sign-off's design check refused it (``bench/inside: 1 places where the bench
reaches inside the design``), and the gate-level runs could not have built it either. The run
now sees only the ports. It sends its frames at a fixed phase of ``ring_clk`` against ``clk``,
chosen each time from the time of the last ``clk`` edge, because the bench's 7.8125 ns period is
rounded to 7.812 ns and ``ring_clk`` drifts against ``clk`` by 64 ps a microsecond. With a fixed
count of ring cycles instead, one clear try at the same distance gave 0 and later 1.

Wrong RTL
---------

Each patch in ``eco/faults`` was applied on top of the revision B tree, and the whole bench list
ran on it. Every one fails at least one run. The line is the first error of the run named.

==============================  ==================================================================
patch                           failing runs and the first error of each
==============================  ==================================================================
``clear_wins``                  unresolved: ``partition 2: a clear and an unresolved result on the
                                same edge leave UNRESOLVED 0``
``never_clears``                unresolved: ``partition 2: STATUS 0000000000000200 after a CTRL
                                write of 2, UNRESOLVED should be 0``
``sets_on_every_result``        unresolved: ``partition 0: STATUS 0000000000000200 after clean
                                pulses, UNRESOLVED should be 0``; backup: ``partition 2: STATUS
                                0200 after its windows were done``; burst: ``partition 0: STATUS
                                0280 with a full buffer and the engine off``; clean: ``partition
                                0: STATUS 0000000000000200 after the clean set, UNRESOLVED should
                                be 0``
``reset_value_one``             unresolved: ``partition 0: STATUS 0000000000000200 after reset,
                                UNRESOLVED should be 0``; backup: ``partition 2: STATUS 0200 after
                                its windows were done``; burst: ``partition 0: STATUS 0280 with a
                                full buffer and the engine off``; clean: ``partition 0: STATUS
                                0000000000000200 after the clean set, UNRESOLVED should be 0``
``no_reset``                    unresolved: ``partition 0: STATUS 0000000000000200 after rst_n in
                                mid-traffic, UNRESOLVED should be 0``
``id_4601``                     ring: ``top ID reads 0000000050534601``
``clear_on_any_ctrl_write``     unresolved: ``partition 2: STATUS 0000000000000000 after a CTRL
                                write of 1, UNRESOLVED should be 1``
``flag_bit_62``                 unresolved: ``partition 0: STATUS 0000000000000200 after resolved
                                pairs, UNRESOLVED should be 0``
``clear_on_read``               unresolved: ``partition 2: STATUS 0000000000000000 after later
                                clean pulses and resolved pairs, UNRESOLVED should be 1``
``follows_last_result``         unresolved: ``partition 2: STATUS 0000000000000000 after later
                                clean pulses and resolved pairs, UNRESOLVED should be 1``; mixed:
                                ``partition 2: STATUS 0000000000000000 after the mixed, walk and
                                edge sets, UNRESOLVED should be 1``
``status_not_read``             unresolved: ``partition 2: STATUS 0000000000000000 after an
                                unresolved result of partition 2, UNRESOLVED should be 1``; mixed:
                                ``partition 0: STATUS 0000000000000000 after the mixed, walk and
                                edge sets, UNRESOLVED should be 1``; workload: ``partition 0:
                                STATUS 0000000000000000 after the workload set, UNRESOLVED should
                                be 1``
``ctrl_reads_unresolved``       unresolved: ``partition 2: CTRL reads 0000000000000003 after a
                                write of FFFFFFFFFFFFFFFD``
``ctrl_bit1_readback``          unresolved: ``partition 2: CTRL reads 0000000000000002 after a
                                write of 2``; ring: ``node 1: CTRL reads 0000000000000002 after a
                                write of FFFFFFFFFFFFFFFE``
``enable_ignores_clear_write``  unresolved: ``partition 2: CTRL reads 0000000000000001 after a
                                write of 2``
``ring_reset_clears``           unresolved: ``partition 0: STATUS 0000000000000000 after
                                ring_rst_n, UNRESOLVED should be 1``; reset: ``node 1 register
                                0000 reads 0000000000000000, expected 0000000000000001``
``clear_late``                  unresolved: ``partition 2: a clear and an unresolved result on the
                                same edge leave UNRESOLVED 0``
``read_bypass``                 unresolved: ``partition 2: an unresolved result one edge before
                                the clear survives it``
``read_late``                   unresolved: ``partition 2: a clear and an unresolved result on the
                                same edge leave UNRESOLVED 0``
==============================  ==================================================================

``make revb-faults`` repeats this on copies of the patched tree (about two minutes a patch on
an idle machine); run again for ``id_4601`` alone, it gave ``id_4601: caught by test=ring``.

``clear_late`` (the clear registered, acting a cycle late and ahead of a set) also gives ``an
unresolved result one edge after the clear leaves UNRESOLVED 0`` as its second error, so each of
the three timed clears has been seen to fail.

Not checked
-----------

Coverage, mutants and the gate-level runs of sign-off were not run on revision B. The timed
clears rely on ``ALIGN_PHASE_NS`` putting the node's request midway between ``clk`` edges, which
the traced build showed at the design file's period, the only one the bench runs at.
