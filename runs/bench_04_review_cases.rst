Bench: second-review cases S3 to S5, and the bench's build time
===============================================================

The second reading of the plan left three cases without a run that shows
them: S3 (a reset meeting the record handshake), S4 (an unpopped record
copy across a re-arm) and S5 (a first word after arm inside the hysteresis
band). No existing run produced any of them, so each was added to a run
that already had the setting it needs, and the bench stays at twelve runs.
The design passed all three, and no RTL change followed. The review table
(design review, section "Second review") has the rows.

Runs
----

.. code-block:: sh

   tests/run_bench.sh --jobs 4
   tests/run_bench.sh --jobs 4   # with +corrupt_case=S3, S4 and S5 in turn
   signoff run signoff/snowpack_trg.toml --only design,bench,coverage -j 4 --out build/h_review_bench

Cases
-----

S3 (``+test=resets``). The sample side takes a change of the pop toggle
only once it has held for two clocks with the register side's indication
high. In simulation a register reset lowers the toggle and the indication
on the same edge, so the run places a real ``POP`` of an unread record one
``clk_sample`` cycle ahead of the indication instead, and prints the edges
that it measured. A ``POP`` two cycles ahead is the reference that must be
taken. The run also resets the sample side one ``clk_reg`` cycle after the
offer that follows a pop, and with an unread record and the offer toggle
at 1.

.. code-block:: text

   S3: POP of the unread record at sample 324633 taken at 253973101 ps, pop toggle 1 to 0 enters
       clk_sample at 253981251 ps, rst_reg_n at 253987501 ps: indication 1 clock(s) after the toggle
   S3: after rst_reg_n the record at sample 324633 is offered again
   S3: POP of the unread record at sample 327164 ... indication 2 clock(s) after the toggle
   S3: after rst_reg_n the record at sample 327164 is popped, the next one offered
   S3: rst_sample_n with the offer toggle at 1 and the record at sample 339036 unread
   S3: no record offered in the 60 clk_reg cycles after the sample reset

S4 (``+test=maps``). The single-mode session (``BANK_MAP`` 0x392) leaves
its record unpopped, the next session arms with 0x34a, and the old copy is
read and popped only once the new acquisition's first record is complete.

.. code-block:: text

   S4: armed with BANK_MAP 0x34a while the copy of sample 166012, taken with BANK_MAP 0x392, is unpopped
   S4: old copy reads 000286cc 00260000 00000286 00000000 at cycle 16220; the new first record
       (sample 257878, trig_valid at cycle 16137) is complete by cycle 16187
   S4: old copy popped at cycle 16233

S5 (``+test=control``). Two falling-edge sessions start with a first word
wholly inside the band of 80 to 120 (level 100, hysteresis 20): lane 0 at
100 with A low before arm, and lane 0 at 99 with A high before arm. The
case generator checks with the reference model that a model keeping the
state from before arm, or taking it from lane 15, gives other records.

.. code-block:: text

   S5: first valid word after arm at cycle 12935 (first armed clock 12882), lanes 80 to 100 in the
       band 80 to 120, lane 0 at 100 against the level 100, so A starts at 1
   S5: first valid word after arm at cycle 14183 (first armed clock 14183), lanes 99 to 120 in the
       band 80 to 120, lane 0 at 99 against the level 100, so A starts at 0

With ``+corrupt_case`` set, each case's expectation is made wrong and its
run ends with BENCH FAIL (9, 8 and 7 mismatches), for example
``S5: lane 0 of the first valid word gives A 1, the case needs 0``.

The sign-off command passed design (14 of 14), bench (16 of 16) and
coverage (lines 100%, branches 98.1%). Mutants and the gate-level runs were
not part of this run, and no mutant was built to show that the new cases
catch a fault of the RTL.

Weaknesses of the cases:

* S3 rests on a real ``POP`` or offer placed against the reset, not on a
  synchronizer that resolves late.
* The sample-reset half of S3 follows the design's present handshake timing
  (a pop taken three clocks after its toggle enters, the next offer one
  clock later). If that timing changes, the run fails with "did not come
  one clock ahead" and must be retimed.
* S4 covers one pop timing only. A pop of the old copy in the same clock as
  the arm's FIFO clear is not produced.

Build time
----------

The bench built in five minutes in the sign-off command's bench check, and
the mutant build of the top took ten, most of it in one file. The simulator
inlines every task at each call, and each run task called the power-on
reset and the session loop itself, so the initial block of the bench became
one C++ function of 54 MB. With the three new cases the build took nine to
twelve minutes. The run selection now calls the power-on reset, the
register check and the session loop once, and each run keeps only its own
tail.

.. list-table::
   :header-rows: 1

   * - Bench
     - Largest generated file
     - Build with eight threads
   * - Before S3 to S5, tasks called from each run
     - 54 MB
     - about 5 minutes
   * - With S3 to S5, tasks called from each run
     - 
     - 9 to 12 minutes (four threads)
   * - With S3 to S5, tasks called once
     - 36 MB
     - 110 s

All twelve runs print the same lines before and after the change, compared
line by line with the timing lines left out.
