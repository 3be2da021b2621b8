Bench: the top's mutant verdict on other machines
=================================================

A ``make signoff`` from a clean checkout of commit ``a5ffea1``, on a second
machine of the same kind (15 cores, 48 GB), rebuilt the layouts and figures of
run record ``release_1_0``, and every step but one passed. The top's sign-off
run failed its mutant check:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1771 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
           note: survivor 15 (all): rtl/top/sample_control.v:344: u_sample_control.state[2] stuck at 0 in
                 'if (single_mode && record_done) begin', ...
   SIGNOFF FAIL snowpack_trg (not signed off): 29 passed; failed: mutants; ...

The whole top run took 2,223 s there against 1,081 s in ``release_1_0``, and
the proof of mutant 15 ran out of its CPU time, as in the loaded runs of
``bench_02_mutant_draw``. This record reads the five survivors of the draw
again against the interface, and runs the check at three thread counts on
the RTL of release 1.1. The draw, its seed and the design are unchanged.

Survivors
---------

The draw over all modules is that of ``release_1_0``. Mutants 5, 10, 11
and 15 are proved equivalent and replaced by later draws when their proofs
finish, and the 30 that count then hold 26 caught and the survivors 18, 20,
27 and 32. When the proof of 15 does not finish, 15 counts as a survivor
and the 30 hold 25 caught. Each survivor was
worked through its RTL against these inputs: a random start state, resets at their minimum length in each cycle of
a transfer between clocks, a reset with read responses queued and
``rd_rsp_ready`` low, and a delayed trigger and a direct one in every order.

.. list-table::
   :header-rows: 1
   :widths: 8 22 35 35

   * - Mutant
     - Change
     - Why no legal input shows it
     - What a test would have to do
   * - 15
     - Bit 2 of the arm sequence's state held at 0 in the comparison with
       ``STATE_RUN`` (3)
     - Only state 7 then reads as 3. No transition enters state 7, and the
       asynchronous sample reset clears the state before any output is
       judged, so a random start state is gone by then.
     - Put the state register at 7 with the sample clock running and
       ``rst_sample_n`` high, which only a register that starts without a
       reset could do.
   * - 18
     - The test enable of record entry 0's detail clock gate held at 1, so
       the gate passes every edge
     - Both registers behind the gate load only under their own enables
       (``lane_load``, ``fraction_load``), so an open gate changes no value.
       Only power differs.
     - Show a register value change without a load, which these registers
       cannot do.
   * - 20
     - The read port's response queue count left out of reset
     - During a sample reset the response register is held empty, so the
       queue pops one entry every clock whatever ``rd_rsp_ready`` is, and
       reaches 0 within 15 clocks from any start value. The shortest legal
       sample reset is 16 ``clk_sample`` cycles at the pin, plus the
       synchronizer's two, and ``rd_req_ready`` stays low until the resume
       period ends.
     - Reset the sample side for fewer than 15 clocks with responses queued,
       or stop ``clk_sample`` during the reset. Both are outside the
       specification's reset rules.
   * - 27
     - ``pending_open`` held at 1, so a fraction that arrives with no
       selection waiting in the queue is taken as a delayed trigger's early
       fraction
     - Every fraction answers a selection that either pushed a queue entry
       (a direct trigger, dropped or accepted) or opened a delayed trigger.
       The sequencer sends a selection only with one of the two, in every
       order of direct and delayed triggers that the delay mode allows (a
       delay that ends in A's word is direct, one that ends later is
       delayed), so a fraction never finds the queue empty and no trigger
       open. A disarm clears both sides before the channels' cleared
       pipelines could deliver one.
     - Deliver a fraction for a selection that the sequencer never sent.
   * - 32
     - ``accept_pending`` held at 1 in the fraction flag of a new entry
     - It differs only where a direct trigger is accepted while a delayed
       trigger's fraction is ready. A fraction is ready only while a delayed
       trigger is open, and the sequencer does not look for A while it
       waits for the delay to end, so no direct trigger can come then.
     - Make a direct trigger inside a delayed trigger's wait, which needs a
       second A search that the sequencer does not run.

No survivor can be reached by an input that the specification allows, so
no run was added, and the draw reaches its bar of 85% (26 of 30) only when
the proof of mutant 15 finishes.

Runs
----

.. code-block:: sh

   signoff run signoff/snowpack_trg.toml --only design,bench,coverage,mutants -j 8 --out build/fn_top_j8
   signoff run signoff/snowpack_trg.toml --only mutants -j 14 --out build/mut_top_j14

``fn_top_j8`` ran beside the partition's function checks (``-j 5``) and two
layout flows, as in CI. ``mut_top_j14`` ran alone. ``mut_top_p8`` ran with
six threads beside a top sign-off run of eight, from a copy of the top's
configuration with ``patience = 8`` in place of 4, to learn whether patience
raises the proofs' CPU limit. The proof of mutant 15 is tried twice (two
``pdr`` runs on the mutant's cone), and it counts as proved when either
finishes. The times below are the CPU times that the proofs print.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - First proof (s)
     - Second proof (s)
     - CPU limit (s)
     - All modules
     - Control logic
   * - ``release_1_0`` (top sign-off run)
     - 8, alone
     - 12.63
     - 7.46
     - 26
     - 26 of 30, pass
     - 17 of 20, pass
   * - ``fn_top_j8``
     - 8, with 5 more and two flows
     - 9.15
     - 13.31
     - 26
     - 26 of 30, pass
     - 17 of 20, pass
   * - ``mut_top_p8``
     - 6, with 8 more
     - 10.09
     - 15.33
     - 26
     - 26 of 30, pass
     - 17 of 20, pass
   * - ``mut_top_j14``
     - 14, alone
     - 9.40
     - 14.53
     - 26
     - 26 of 30, pass
     - 17 of 20, pass
   * - ``release_1_1``, ``make signoff``
     - 8, alone
     - 10.78
     - not finished (set aside)
     - 26
     - 26 of 30, pass
     - 16 of 20, pass
   * - ``release_1_1``, release bars
     - 8, alone
     - 11.43
     - 19.09
     - 26
     - 26 of 30, pass
     - 17 of 20, pass
   * - second machine, ``a5ffea1``
     - 
     - not finished
     - not finished
     - 
     - 25 of 30, fail
     - 

Patience does not change the limit: ``mut_top_p8`` ran its proofs under
the same ``prlimit --cpu=20`` and ``--cpu=26`` as the others. On this
machine each proof of mutant 15 takes 7 to 19 s of its 26 s, at every
thread count tried, and in one run the second proof did not finish. A
machine about twice as slow fails the bar by one mutant. The control draw
varies the same way with mutant 103, between 16 and 17 of 20, well over its
bar of 14.

Outcome
-------

The top's mutant verdict depends on the machine, and that is stated in the
README and the integration notes. On this machine the check passed in every
run above, and CI runs it with eight threads after the partition's check has
ended. A failure of this check with survivor 15 and no other change means
that the proof did not finish, not that the bench lost a catch. The
partition's draw does not depend on a proof in this way: no mutant of its draw is proved equivalent, and it passes with 27 of 30 and
18 of 20 (``fn_ch_j5``, five threads), one catch over its bar.
