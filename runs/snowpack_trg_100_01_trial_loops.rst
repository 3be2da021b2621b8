100 MHz grade: trial and the one-clock loops
============================================

The trial synthesized and placed both levels of the grade at 10 ns from the
sources as they stood: the frozen RTL with revision 2's register file and
the grade's module names, scan flops, clock gates, 5% OCV and the
specification's uncertainty. The partition took ``make abstract
LEVEL=trg_channel_100`` and the top ``make place LEVEL=snowpack_trg_100``,
each with ``VERILOG_FILES`` naming the frozen units, in a build folder of
their own and at the Makefile's four threads. ``make path-classes`` then
gave the worst setup path at ss of each class of start and end unit, and of
each one-clock loop (``LOOP_REGISTERS`` in the level's settings). Timing is
with ideal clocks, as placed.

Trial
-----

Every class met the period at placement. The worst classes were these.

.. list-table::
   :header-rows: 1

   * - Level
     - Class (start unit to end unit)
     - Endpoints
     - Worst slack at ss (ns)
   * - ``trg_channel_100``
     - decimator to ``scan_out`` (func budget 7.5 ns)
     - 2
     - +0.272
   * - ``trg_channel_100``
     - decimator to ``rec_data``
     - 128
     - +0.735
   * - ``trg_channel_100``
     - interpolator to interpolator
     - 266
     - +0.747
   * - ``trg_channel_100``
     - comparators to carried state
     - 47
     - +0.818
   * - ``snowpack_trg_100``
     - sequencer to sequencer (``b_mask[1]`` to ``holdoff_words[9]``)
     - 198
     - +0.039
   * - ``snowpack_trg_100``
     - sequencer to record FIFO
     - 175
     - +0.242
   * - ``snowpack_trg_100``
     - sample control to record FIFO
     - 1,165
     - +0.688
   * - ``snowpack_trg_100``
     - record FIFO to record FIFO
     - 3,441
     - +0.785

The carried state's own registers (``started``, ``state_a``, ``state_b``,
``runt_state``, ``distance``) reached each other with 2.350 ns to spare, but
the worst path into them started at the comparator flags, ``set_b[0]`` to
``runt_state``, with 0.818 ns. That path ran the latest-event prefix of all
16 lanes and the four runt reductions in the same clock as the loop, though
none of it depends on the carry. At the top every sequencer loop was reached
worst from ``b_mask``, through the B lane counts: 0.039 ns into the holdoff
registers, 0.152 ns into the count and 0.101 ns into the delay.

RTL changes
-----------

Both changes restructure in place. No pipeline stage is added, and read
latency (5 clocks) and sample-to-bank latency (9 clocks) stay as in the 80
MHz grade.

``lane_events`` (new) and ``level_compare`` (grade copy)
    The comparator stage now registers the word's latest set or clear of A
    and B in each lane (``any_a``, ``last_a``, ``any_b``, ``last_b``), the
    runt events of the word for each pair of carries, the first A event's
    value and lane and the last A crossing's lane, in place of the raw set
    and clear flags. ``carried_state`` (grade copy) keeps only what needs
    the carry: the selects by ``state_a`` and ``state_b``, the runt pick and
    the distance.

``sequencer`` (grade copy)
    The B lane counts of the word depend on the mask alone, so they are
    taken ahead of the ``b_mask`` register, and each lane's count is held in
    as many bits as it can need.

``tests/unit_proof.sh`` (``make unit-proof``) proves with Yosys that the
grade's carried state, with ``lane_events`` put back in front of it, equals
the frozen carried state register by register: 183 of 183 points proven.
Its planted fault, the distance taken from the first crossing's lane in
place of the last one's, leaves 5 points unproven and fails. The comparator
stage registers exactly that unit's value of the flags that the frozen stage
registers, which the bench's runs cover on the RTL, the synthesized and the
final netlists. The sequencer's counts have no such proof, and rest on the
bench's runs (``sequencer``, ``workload``, ``lanes``, ``overflow``).

Results at placement
--------------------

.. list-table::
   :header-rows: 1

   * - Path at ss, placed
     - Trial (ns)
     - Grade (ns)
   * - Carried state, worst path into its registers
     - +0.818
     - +3.709
   * - Carried state, its registers to its registers
     - +2.350
     - +3.709
   * - B count loop, worst path into its registers
     - +0.152
     - +0.628
   * - Holdoff loop, worst path into its registers
     - +0.039
     - +0.268
   * - Holdoff loop, its registers to its registers
     - +0.375
     - +0.275
   * - Delay loop, worst path into its registers
     - +0.101
     - +0.809
   * - Worst class of the partition
     - +0.272
     - +0.375 (decimator to ``scan_out``)
   * - Worst class of the top
     - +0.039
     - +0.268 (``a_mask[1]`` to ``holdoff_lanes[9]``)

The carried state's worst path is now its own distance counter. The holdoff
loop itself is 0.1 ns slower at the top, within the placement's spread, and
what it still holds (the A search gated by ``holdoff_lanes``, the trigger
decision and the holdoff table) all depends on its carried state, so it
was not restructured further. The top's placement also has the floorplan
change of record ``snowpack_trg_100_03_global_route``.

New registers
-------------

All new registers are on ``clk_sample``. The chains leave room for 258 more.

.. list-table::
   :header-rows: 1

   * - Unit
     - Trial
     - Grade
     - New
   * - ``u_compare``, each of four partitions
     - 67
     - 85
     - 18, 72 in all
   * - ``u_sequencer``
     - 136
     - 190
     - 54
   * - Whole grade
     - 
     - 
     - 126

The partition has 1,951 registers in the trial and 1,969 in the grade, the
top's own logic 6,462 and 6,516, counted in the synthesized netlists.

Not run
-------

The trial did not route either level, so its figures are placed estimates.
No proof covers the sequencer's counts.
