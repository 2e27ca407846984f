.. ----------------------------------------------------------------------------
.. 06_mutants.rst  First mutant and coverage runs on the RTL
.. ----------------------------------------------------------------------------

======================================
Run 06: First Mutant and Coverage Runs
======================================

1. What Ran
===========

After the top-level testbench passed every run on the integrated RTL,
sign-off's mutant and coverage checks were run on both levels::

    signoff run signoff/meerkat_wrf.toml --only mutants -j 8
    signoff run signoff/wrf_filter.toml --only mutants -j 3
    signoff run signoff/meerkat_wrf.toml --only coverage -j 4

2. Cause of the First Failure
=============================

The first mutant run failed before any mutant was drawn, because the
testbench did not pass on the RTL as Yosys reads it::

    ERROR mutants      0 of 1 items passed, 132 s
            error run: with no mutant on, run test=workload of meerkat_wrf_tb
            does not pass on the RTL as Yosys reads it: BENCH FAIL watchdog,
            no progress for 40000 core cycles, 40 of 1536 rows returned

Each top unit was taken through the same Yosys script alone and simulated
in place of its RTL. Only the gather failed, and its own unit bench then
showed the wrong slot in the row address from block 5, the second block of
partition 1. The Yosys netlist wrote the variable part-select
``slot_ptr[3*part_ptr +: 3] <= ...`` as::

    assign _0198_ = $signed(_0197_) < 0 ? 3'h7 << - _0197_ : 3'h7 >> _0197_;

into a 12-bit wire. Icarus extends the 3-bit constant to the context width
and passes the bench; Verilator keeps the shift at 3 bits, so every slot
pointer above partition 0 stayed at zero. Sign-off's mutant netlist holds
the same line. The gather now keeps one 3-bit pointer a partition in an
array, which gives the same logic without the shift.

3. Results
==========

The following table gives the results of the runs on the RTL as committed
with the reworked tag stage.

============================== ============================ ===============
Check                          Result                       Time
============================== ============================ ===============
Mutants, top                   PASS, 9 survivors of 50      822 s, 4 threads
Mutants, partition             PASS, 4 survivors of 50      300 s, 3 threads
Coverage, top (both levels'    PASS, lines and branches     89 s
RTL)                           above 90%
============================== ============================ ===============

The survivors are in the gather's credit accounting, one row buffer clock
gate, the tag stage's reference counts of single lines and its flush
condition, the output queue's full condition and the window's ring room.
Each needs a better test (long back-pressure on ``pred_ready``, a flush
with blocks in flight, a sweep of every set and way), which is open.
