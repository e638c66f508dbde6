.. ===========================================================================
.. review_2.rst : directed runs for the second design review
.. ===========================================================================

=============================================
Second review cases
=============================================

1. Runs
=======

The five cases of the second design review (rows DR-13 to DR-17) were run
against the RTL as it stood at the freeze (bd3eead), each with a directed
testbench run or a check of the RTL. Each run was also made on a mutant
of the RTL that carries the fault, in a scratch copy outside the
repository, to show that the run can fail. One case failed on the design
(DR-15), and the RTL was changed for it (commit bb537f7). The others held,
and their runs were kept.

The testbench runs are ``tb/run_bench.sh`` at commit ceacc8b, Verilator,
``clk`` at 0.9596 ns. The reset check is ``make reset-assert``
(``scripts/check_reset_assert.py``, Yosys).

2. Results
==========

The runs, their result on the design and on the mutant, are given below.

=====  =================  ===================================  ======  ================================================
Row    Run                Mutant                               Design  Mutant result
=====  =================  ===================================  ======  ================================================
DR-13  ``table_busy``     ``TABLE_READ`` accepted while        pass    111 muon lines differ in 11 of 16 crossings
                          running                                      (314 of 320 muons seen), and the ``STATUS`` and
                                                                       ``TABLE_RDATA`` checks fail
DR-14  ``dr2_dedup``,     export takes the live identifiers    pass    all four fail on the first affected crossing
       ``dr5_ties``,      (the swap's new ones)                        (for example ``dr2_dedup`` line 187: expected
       ``random``,                                                     ``1_3f5fdfe0327dc124``, got
       ``workload``                                                    ``1_415fdf20aa824a48``)
DR-15  ``reset-assert``   the RTL before the reset stages      pass    fail: 10 loads on the core synchronizer's
                                                                       output, 43 on the configuration one's
DR-15  ``reset_core``     the RTL before the reset stages      pass    lines 282 and 283 (the two cycles after the
                                                                       reset falls) carry no muon instead of the
                                                                       expected words
DR-16  ``run_control``    ``RUN`` at once when locked          pass    crossing 3 is neither its expected muons nor
                                                                       empty; ``RUN`` took effect outside crossings 3
                                                                       to 3
DR-16  ``run_control``    stubs taken a crossing after tracks  pass    ``RUN`` took effect in crossing 4, outside
                                                                       crossings 3 to 3
DR-17  ``reset_core``     ``RUN`` kept through a core reset    pass    ``CTRL`` reads 1 after the reset, and again
                                                                       after five crossings of traffic
DR-17  ``reset_cfg``      a configuration reset clears         pass    ``QMIN`` reads 0, expected ``0xb4``
                          ``QMIN``
=====  =================  ===================================  ======  ================================================

The reset check on the current RTL reads as below.

::

    ok   $driver$u_cfg_reset.sync_rst_n: to $driver$u_cfg_reset_stage.settle, then $driver$u_cfg_reset_stage.rst_out_n
    ok   $driver$u_core_reset.sync_rst_n: to $driver$u_core_reset_stage.settle, then $driver$u_core_reset_stage.rst_out_n
    check_reset_assert: 4 asynchronous flip-flops, 0 violations

and on the RTL before the reset stages as below.

::

    FAIL $driver$u_cfg_reset.sync_rst_n: 43 loads ($2538.A, $2544.A, $2548.B, ...)
    FAIL $driver$u_core_reset.sync_rst_n: 10 loads ($driver$u_reset_cfg_port.rst_out_n.D, ...)
    check_reset_assert: 4 asynchronous flip-flops, 2 violations

3. Vectors and checks
=====================

``table_busy`` has vectors of its own (``model/gen_vectors.cpp``). Lane 3
carries a track in every track cycle, each of its 12 stubs has a survivor
that loses its match under any other table word, and a second track for
each stub would take it with an all-zero word, so every lane 3 track
decides a muon. Lanes 0 to 2 have no survivors, so lane 3's 12 muons lead
every crossing. The run sends 16 ``TABLE_READ`` writes back to back from
the first crossing on, 15 of them acknowledged before the last track word,
at addresses that hold zero words.

``run_control`` streams the workload with ``RUN`` clear, sets it at phase
10 of a crossing once the frame is locked, and clears it at phase 10 some
crossings later. On the design it logged ``CTRL=1 requested in crossing
2, acknowledged in 2, first crossing sent 4`` and ``CTRL=0 requested in
crossing 8, acknowledged in 8, last crossing sent 8``. Its post-operations
that depend on ``RUN`` from the start (``DROP_COUNT``, ``STATUS``) are left
out, and ``STATUS`` is checked for ``IDLE`` and ``LOCKED`` after the stop
instead.

The guard checks of both runs were also seen to fail on bad inputs: a
``TABLE_WRITE`` target already holding the staged word, a stop requested
too late or too early for the vectors, and vectors without the ``RUN``
write. The seven intent checks of the new vector case were each made to
fail once in a scratch copy of the generator.

4. Open
=======

None of the mutants stays in the repository. The signoff mutation run
draws its own mutants and was not aimed at these cases.
