100 MHz grade: sign-off of both levels
======================================

Both grade levels were built to GDS with the Makefile's four threads (``make
abstract-trg_channel_100``, then ``make abstract-snowpack_trg_100``), signed
off whole one after the other (``make signoff-run-trg_channel_100`` and
``make signoff-run-snowpack_trg_100``, ``-j 8``), and then judged by every
project check of the top (the ``-100`` targets). The sources are those of
commit ``c0d86a5``. The release run's figures are in record
``release_1_6``.

Verdicts
--------

Neither level is signed off. Every check that judges the layout, the timing,
the netlists' equivalence and the power passes. What stays open is the
bench's three runs that fail at the 2:1 clock ratio, the gate-level runs of
the same three, and the coverage and mutant checks, which need every run to
pass (run record ``bench_06_grade_100``). At the top, ``levels`` is open
because the partition's run is open.

::

    SIGNOFF OPEN trg_channel_100 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim
    SIGNOFF OPEN snowpack_trg_100 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels

Lines from the top's run::

    PASS  equiv        6 of 6 items passed, 332 s
    PASS  slack        45 of 45 items passed, 369 s
    OPEN  bench        13 of 16 items passed, 370 s
    PASS  routing      6 of 6 items passed, 373 s
    PASS  lvs          11 of 11 items passed, 571 s
            note: black boxes, not checked inside: trg_channel_100 (passed in .../signoff/trg_channel_100/report.json)
    PASS  ir           2 of 2 items passed, 660 s
    PASS  drc          3 of 3 items passed, 881 s
    slack setup/func/ss_100C_1v60 | 0.4799 ns (at least 0), u_record_fifo.complete_pointer[0] to u_record_fifo.complete_pointer[2]
    slack hold/func/ff_n40C_1v95 | 0.12383 ns (at least 0), u_record_fifo.entries[0].u_entry.dropped_out[7] to entries[8] ... /SCD

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trg_channel_100``
     - ``snowpack_trg_100``
   * - Setup at ss, ``func`` (10 ns)
     - +0.285 ns, ``u_config.upper_a[0]`` to ``u_compare.later_index[1]``
     - +0.480 ns, within the record FIFO's pointers
   * - Hold at ff
     - +0.087 ns (``smp_data[15]``)
     - +0.124 ns (a scan hop in the record FIFO)
   * - Port skew at ss
     - 0.022 ns
     - 0.290 ns (``clk_sample``), 0.065 ns (``clk_reg``)
   * - Static IR drop
     - 0.0069% (VDD), 0.0079% (VSS)
     - 0.042% (VDD and VSS), with 7.5 mW a bank
   * - Synthesized cells
     - 5,905
     - 19,399
   * - Cell area
     - 87,959 um2 (53.6% of the core)
     - 342,320 um2
   * - Power on the workload, tt
     - 13.94 mW
     - 164.7 mW, SRAMs and partitions included
   * - Bench figures
     - recorded rate 800 MS/s, read latency 5 clocks
     - the same

The partition's worst path now ends in the comparator stage, which took the
lane events ahead of its registers (record
``snowpack_trg_100_01_trial_loops``): the threshold, the compare, the
latest-event prefix and the crossing's lane in one clock.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the grade
   * - ``make scan-shift-100``
     - pass; partition chains of 985 and 984, top chains 0 to 7 of 1,387
       (the partition's and 402 or 403 of the top's), 8 and 9 of 1,386,
       chain 10 (``clk_reg``) of 524; 14,392 registers, each on one chain
   * - ``make scan-wires-100``
     - top 174,094 um over 6,516 flops, partition 25,662 um
   * - ``make four-state-100``
     - pass on the RTL and the final netlists, ``ID`` 0x54524831
   * - ``make floorplan-check-trg_channel_100``, ``-snowpack_trg_100``
     - pass, with both planted faults caught
   * - ``make spare-check-100``
     - partition 209 spares (2.93%), farthest logic cell 79.6 um; top 843
       (2.94%), 160.9 um
   * - ``make flat-timing-100``
     - setup +0.285 ns (``func``, ss), +6.528 ns (``shift``); hold +0.119
       ns at ff in both modes; TNS 0
   * - ``make sram-pin-slew-100``
     - worst SRAM input 0.390 ns against 0.5 ns
   * - ``make idle-ratio-100``
     - 11.37% (9.99 of 87.86 mW of standard-cell power, tt)
   * - ``make cell-classes-100``
     - 367 hold cells, 1,045 clock tree cells, 843 spares; 0 of 113 clock
       gates open for more than half the idle window
   * - ``make read-latency-100``
     - 5 clocks (limit 6), 800 MS/s
   * - ``make sample-to-bank-100``
     - 9 clocks for every bank, map and decimation, on the RTL and the
       final netlists
   * - ``make unit-proof``
     - 183 of 183 points proven, and the planted fault fails
   * - ``make eco-trial-100``
     - ``frozen`` passes; 0 cells added, removed, resized or moved, 2 nets
       rerouted

The idle and flat timing figures on SRAM paths rest on the SRAM's
typical-only view and are estimates.

Layout
------

.. image:: snowpack_trg_100_routed.png

The global route ends with 4 tracks of overflow (record
``snowpack_trg_100_03_global_route``), and detailed routing with no
violation.

Not run or open
---------------

* The bench's ``overflow``, ``sequencer`` and ``resets`` runs fail on the
  RTL, the synthesis and the final netlist at 10 ns, and coverage and
  mutants did not run on the grade (``signoff/pending``).
* Global routing overflows by 4 tracks (``signoff/pending``).
* ``signoff run --release`` of both levels fails on those open items; see
  record ``release_1_6``.
