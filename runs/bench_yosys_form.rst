.. ---------------------------------------------------------------------------
.. bench_yosys_form.rst  Mutant check clean run and winner queue
.. ---------------------------------------------------------------------------

=====================================
Run record: bench on the Yosys form
=====================================

1. Failure
==========

The bench passed on the RTL, but the mutant check, which first runs the bench
on the RTL as Yosys reads it with no mutant on, failed (RTL of commit
71e0d7d):

.. code-block:: text

   ERROR mutants  0 of 1 items passed, 32 s
     error run: with no mutant on, run test=workload,seed=1 of pau_tb does not
     pass on the RTL as Yosys reads it: BENCH FAIL, after: ERROR
     test=workload seed=1 cycle=720 time=800.476ns: winner (0012c00f, 00000000)
     on lane 3 was not owed (duplicate or never won)

2. Diagnosis
============

A differential simulation of the RTL against the Yosys-written module, compared
signal by signal at every clock edge, first differed at 793.81 ns in
``g_bank[15].u_bank.queue_word``. The winner queue was written through a
part-select with a variable offset,
``queue_word[WORD_BITS*queue_tail +: WORD_BITS] <= result_word``. Yosys writes
this back as a select that starts at a negative offset, which Verilator
evaluates wrongly. Entries 1 to 3 of every winner queue were written as zeros,
so winners that waited behind another left as ``{row 0, half 0, parent 0}``.
Icarus evaluated the same select correctly.

3. Fix and result
=================

Each queue entry is now written by its own generate block under a decoded
enable (commit 81712ee). The RTL's behaviour is unchanged. After the fix the
two forms matched on every common signal at every edge, and the mutant check
passed (run at commit b075b9c, with the bench's model counterexample tests):

.. code-block:: text

   mutants all      93.333 % (at least 85), 28 of 30 caught
   mutants control  85 % (at least 70), 17 of 20 caught

The survivors and the tests that answer them are listed in the README.
