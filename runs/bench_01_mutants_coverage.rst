Bench: mutants and coverage
===========================

The self-checking testbench was judged by the sign-off command's mutant and
coverage checks at both levels. The top level caught 21 of the 30 mutants drawn
over all modules, against 26 needed. This run adds tests until both levels
pass, and it measures line and branch coverage for the first time.

Runs
----

Every run used four threads and its own folder under ``build/``:

.. code-block:: sh

   signoff run signoff/snowpack_trg.toml --only mutants -j 4 --out build/h_mutants_top
   signoff run signoff/trg_channel.toml --only mutants -j 4 --out build/h_mutants_channel
   signoff run signoff/snowpack_trg.toml --only coverage -j 4 --out build/h_coverage_top
   signoff run signoff/trg_channel.toml --only coverage -j 4 --out build/h_coverage_channel
   signoff run signoff/snowpack_trg.toml --only lock,design,bench -j 4 --out build/h_bench_top
   signoff run signoff/trg_channel.toml --only lock,design,bench -j 4 --out build/h_bench_channel

The first pair of mutant runs (``h_mutants_top``, ``h_mutants_channel``) saw
the RTL before its settings, shadow copies, response queue and trigger fields
were put behind clock gates. The RTL changed while this work went on, and the
draw changed with it, so the mutant numbers below belong to the run that names
them. The final figures come from ``h_mutants_top4`` and
``h_mutants_channel3``, and the last bench runs (``h_bench_top2``,
``h_bench_channel2``) pass all twelve runs at both levels.

Tests added
-----------

The bench has a twelfth run, ``test=lanes``, and two runs gained stimulus. All
expected records come from the reference model through the case generator.

* Runt pulses of both slopes at every lane of every channel. Each sets the
  runt state at one lane of a word that starts low, high or in the band, and
  the event crosses the lower B threshold (slope 0) or the upper A threshold
  (slope 1) by a single step, so a threshold bit that reads wrong moves the
  event by one lane. A second pulse clears the state at the same lane and
  must leave no event.
* Pulses of exactly the qualified width 2 to 5 that end at every lane, behind
  width-1 pulses at random lanes, on every channel.
* Runt pulses with A's thresholds below B's, where a pulse spends a whole word
  above both with the runt state set. The first valid word after arm is held
  back past the arm's latency and sets the runt state, which must end at 0.
* In the overflow run, a session that fills the FIFO while its oldest record
  is still open (``POST`` of 120, an edge every two words), after fifteen
  single records have moved the pointers off entry 0.
* In the resets run, a sample reset while nine reads are held by
  ``rd_rsp_ready``. Every reset after power-on must also clear the port
  outputs within 0.2 ns, with no clock edge.

All twelve runs together take about 10 s in the simulator.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - Level and draw
     - Before
     - After
   * - Top, all modules
     - 21 of 30 (``h_mutants_top``)
     - 26 of 30 (``h_mutants_top4``)
   * - Top, control logic
     - 18 of 20
     - 18 of 20
   * - Partition, all modules
     - 26 of 30 (``h_mutants_channel``)
     - 27 of 30 (``h_mutants_channel3``)
   * - Partition, control logic
     - 19 of 20
     - 17 of 20

In ``h_mutants_top`` the survivors were 8 (``lower_b[5]`` of channel 0 in lane
13), 14 (channel 2's runt reduction with both carries high, lanes 2 and 3), 16
(bit 0 of channel 0's width at lane 6), 17 (channel 1's width encoder at lane
15), 19, 21, 27, 30 and 32, and in control logic 92 and 108. The lanes run
caught 8, 14 and 16, and the reset timing check caught 108. After the clock
gates came in, ``h_mutants_top2`` still had 16 (channel 1's encoder with the
previous crossing at lane 10) and 30 (``~full`` in the load of entry 15). The
random pulses before each width and the FIFO session that starts at entry 15
caught them.

After the RTL change the partition's draw fell to 25 of 30
(``h_mutants_channel2``). The A-below-B session caught 16 (``last_a[2]`` in
the trial for both carries high) and 27 (``started`` in the runt write-back).

Survivors that no test can reach
--------------------------------

.. list-table::
   :header-rows: 1

   * - Run and number
     - Mutant
     - Reason
   * - top 18
     - ``SCE`` of entry 0's detail gate stuck at 1
     - The gated registers test ``lane_load`` and ``fraction_load``
       themselves, so an open gate loads nothing more.
   * - top 20
     - ``queue_count`` of the read port never reset
     - ``rd_rsp_valid`` is held at 0 during a sample reset, so the queue
       keeps popping and its count of at most 8 drains before the shortest
       reset (16 clocks) ends. The resets run shows this.
   * - top 27
     - ``pending_open`` stuck at 1
     - ``pending_open`` follows the sequencer's ``waiting`` while armed, and
       every fraction arrives with its own entry in the fate queue or while
       its delayed trigger waits.
   * - top 32
     - ``accept_pending`` stuck at 1 in the load of ``fraction_done``
     - A fraction can be ready only while a delayed trigger waits, and the
       sequencer decides no direct trigger in that time.
   * - partition 10
     - clock of the settings gate inverted
     - The settings then load half a clock early, and nothing reads them
       before the arm's settle period ends.
   * - partition 14
     - the retimed reset stuck released
     - Every arm reloads the shadow settings and clears the valid bits and
       the carried state through ``run`` and the first valid word, so a
       channel left out of a reset behaves the same once armed.
   * - partition 23
     - a clear in the runt reduction for A high and B low stuck at 1
     - From that state the runt state can next be seen only after a rise of
       B (slope 0) or a fall of A (slope 1), and each sets it again.

The control-logic survivors (top 91 and 107, partition 95, 104 and 111) are
within that draw's bar and were not pursued.

Coverage
--------

No coverage figure existed before this run. Both levels pass without an
exclusion:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - Top (``h_coverage_top``)
     - 100 %, 1,072 of 1,072
     - 98.1 %, 463 of 472
   * - Partition (``h_coverage_channel``)
     - 100 %, 268 of 268
     - 99.2 %, 125 of 126

The branches not reached are the ``test_mode`` arms of the reset multiplexers,
because the bench holds ``test_mode`` at 0, and the hold arms of six
clock-gated registers whose enable is also their gate's.

Not run
-------

Gate-level simulation, the whole sign-off run and the coverage of the earlier
bench were not run. The coverage runs came before the last change to the
lanes run, which only added sessions.
