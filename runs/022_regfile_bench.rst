Register-file testbench in CI
=============================

Runs g012 to g014 took the register-file derivative's RTL through the
sign-off command's testbench steps (``--only``), with ``-j 8``. The
derivative's shaper, with the window sum and its saturation, and its memory
wrapper are files of their own (``rtl/regfile``). Before these runs CI took
them through the port test's ``workload``, ``swap`` and ``config`` runs only,
and a copy of the shaper whose saturation test compared the sum's top bit with
itself passed all of CI.

g013: the bad input
-------------------

At 8da10e3, a scratch copy of ``rtl/regfile/mod_shaper.sv`` (not kept) with
line 162 reading ``if (value[16] != value[16]) begin``, named in a scratch
copy of the derivative's design description, through the design and bench
steps. Excerpt of the sign-off output and of the ``extreme`` run's log::

    PASS  design       14 of 14 items passed, 5 s
    FAIL  bench        13 of 14 items passed, 25 s
            fail run/test=extreme: BENCH FAIL, after: ERROR edge 1052 (934.573 ns): dac_i lane 1 (sample 4205) is 1596, expected -2048
    test extreme: 1136 edges, 740 samples and 1124 frame flags checked, 1007 bus cycles, 600 errors
    BENCH FAIL

The other nine runs ended with ``BENCH PASS``. The sum wraps where the
interface note's sat16 clips it, and only ``extreme`` drives it there. This
run decided that the missing test is the whole testbench on the derivative,
now the CI step ``make regfile-bench``.

g012 and g014: the derivative's RTL
-----------------------------------

g012 at 8da10e3, with the command that ``make regfile-bench`` runs, and g014
at 42296dd, through ``make regfile-bench THREADS=8``. Both gave the same
figures; excerpt of g012::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        14 of 14 items passed, 26 s
    PASS  coverage     3 of 3 items passed, 28 s
    PASS  mutants      2 of 2 items passed, 101 s
            note: survivor 17 (all): rtl/mod_bank_select.sv:13: u_reset_sync.second_stage stuck at 1 in 'if (reset) begin', in the logic of u_bank.mux_select
            note: survivor 106 (control): rtl/mod_align.sv:75: u_reset_sync.second_stage stuck at 1 as the condition of 'if (rst) begin', in the logic of u_align.i_history

Coverage was 393 of 393 lines and 125 of 125 branches, and the mutant step
caught 29 of 30 over all modules and 19 of 20 in control logic. The sign-off
command's mutant draw for the derivative does not hold the g013 fault, so
its catch rests on g013.
