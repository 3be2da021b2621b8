Bench: the top's mutant draw at the bar
=======================================

The top's mutant check failed in the CI run of commit ``1b74674``, where it
had passed in ``h_mutants_top4`` and in the whole sign-off run on the same
RTL. It failed because the proof of mutant 15 did not finish in its time
limit with fifteen threads, and CI now runs the sign-off command with eight
threads.

Runs
----

.. code-block:: sh

   signoff run signoff/snowpack_trg.toml --only mutants -j 6 --out build/mut_top_s7
   signoff run signoff/snowpack_trg.toml --only mutants -j 8 --out build/mut_top_j8

``mut_top_s7`` ran beside a whole sign-off run of the partition (eight
threads), so about fourteen threads shared the fifteen cores. ``mut_top_j8``
ran alone. CI ran the same check alone with one thread for each of the fifteen
cores.

Results
-------

Every run drew the same 30 mutants over all modules and caught the same 25.
The difference is mutant 15, which no input can show, and which counts as
caught only when its proof finishes:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 817 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
           note: survivor 15 (all): rtl/top/sample_control.v:344: u_sample_control.state[2]
                 stuck at 0 in 'if (single_mode && record_done) begin', in the logic of
                 u_sample_control.state_next (Yosys's $eq, pin A, bit 2 of 3)

.. list-table::
   :header-rows: 1

   * - Run
     - Threads on the machine
     - Mutant 15
     - All modules
     - Control logic
   * - ``h_mutants_top4``
     - 4
     - proved equivalent
     - 26 of 30, pass
     - 18 of 20, pass
   * - CI of ``1b74674``
     - 15
     - undecided
     - 25 of 30, fail
     - 16 of 20, pass
   * - ``mut_top_s7``
     - about 14
     - undecided
     - 25 of 30, fail
     - 16 of 20, pass
   * - ``mut_top_j8``
     - 8
     - proved equivalent
     - 26 of 30, pass
     - 17 of 20, pass

The proofs run under a CPU time limit of 20 s each. In ``mut_top_s7`` the
first proof of mutant 15 did not finish within it, a second method was tried
and ran out of time as well, and its log is empty. With eight threads or
fewer the first proof finished. The control-logic draw differs in the same
way for mutants 102 and 103 (``distance`` of the carried state left out of
reset), which are proved in some runs and survive in others.

Survivors
---------

Mutant 15 holds bit 2 of the arm sequence's state at 0 in the comparison with
``STATE_RUN`` (3). Only state 7 then reads as 3, and no transition leads to
state 7. The other four survivors over all modules are those of
``bench_01_mutants_coverage``, with their reasons there: 18 (an entry's detail
clock gate held open, whose registers test their own loads), 20 (the read
queue's count left out of reset, which drains before the 16-clock minimum
reset ends), and 27 and 32 (the delayed trigger's fraction hold, in states
that the sequencer never enters).

Control mutant 107 inverts the condition that loads channel 3's first width.
The arm sequence writes each channel's widths last, and the step after it
holds the same word on ``cfg_data`` while the settings' clock gate is still
open, so the register ends with the right value before the channel runs.
Control mutant 91 holds the settings' clock gate open, and every register
behind it tests its own write. No test can reach any of these, so none was
written, and the design was not changed.

Outcome
-------

CI now runs the sign-off command with eight threads, as the whole runs do, in
place of one for each core. A run on a loaded machine can still leave mutant
15 undecided and miss the bar by one, and that risk is not removed. The
partition's draw is not affected, with 27 of 30 and 17 of 20 in its whole run.
