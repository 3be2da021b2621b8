Sign-off: one run from a clean checkout
=======================================

``make signoff`` ran once, in one go, on a fresh clone of commit ``4d80295``
with an empty build folder. It rebuilt both levels from the RTL to GDS and
their abstract views, ran the sign-off command whole on the partition and
then on the top (eight threads, ``--record``), and then the project's scan
shift, four-state, floorplan, flat timing, idle ratio and read latency
checks on the new layouts. Every step passed, and ``make handoff`` then
collected the views of both levels from the same build.

.. code-block:: text

   signoff: final-trg_channel+abstract-trg_channel passed in 29 s
   signoff: final-snowpack_trg+abstract-snowpack_trg passed in 219 s
   signoff: signoff-run-trg_channel passed in 1113 s
   signoff: signoff-run-snowpack_trg passed in 1576 s
   signoff: scan-shift passed in 1311 s
   signoff: four-state passed in 1 s
   signoff: floorplan-check-trg_channel passed in 2 s
   signoff: floorplan-check-snowpack_trg passed in 5 s
   signoff: flat-timing passed in 9 s
   signoff: idle-ratio passed in 183 s
   signoff: read-latency passed in 0 s
   11 passed, 0 failed

   SIGNOFF PASS trg_channel: 26 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults, record
   SIGNOFF PASS snowpack_trg: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The whole run took 74 minutes. The ``lock`` check was not applicable in
this clone, which has no locked copy of the limits beside it. Every other
check read the limits files. An earlier attempt of the same command, on commit
``bb9879c``, was stopped after the partition's sign-off run (which passed),
once the top's floorplan had changed (``snowpack_trg_07_channels_grid``).

The partition's layout, netlist and views are the same as in
``signoff_01_whole_runs``. The top has the wider row channels, the taller die
and the sparser met4 straps of ``snowpack_trg_07_channels_grid``.
``runs/signoff.csv`` holds the figures of this run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trg_channel``
     - ``snowpack_trg``
     - Flat, both levels
   * - Setup slack, func, ss
     - +0.653 ns (to ``scan_out[0]``)
     - +1.380 ns (``b_mask`` to ``holdoff_words``)
     - +1.238 ns
   * - Hold slack, func, ff
     - +0.079 ns
     - +0.126 ns
     - +0.107 ns
   * - Setup slack, shift, ss
     - +38.15 ns (recovery +15.08 ns)
     - +9.084 ns
     - +9.083 ns
   * - Port-register skew, func, ss
     - 0.042 ns of 0.3
     - 0.323 ns (``clk_sample``) and 0.044 ns (``clk_reg``) of 0.5 and 0.6
     - 
   * - Clock insertion delay, ss
     - 1.997 ns
     - 4.132 ns mean at the port registers (``clk_sample``)
     - 4.131 ns at the top's registers, 3.895 to 3.958 ns in the partitions
   * - Static IR drop
     - 0.006% of 1%
     - 0.033% of 2% (6 mW a bank, estimate)
     - 
   * - Power on the workload, tt
     - 11.17 mW
     - 134.8 mW, 110.5 mW of it in the banks (estimate)
     - 
   * - DRC, LVS, antennas
     - clean
     - clean
     - 
   * - Mutants, all and control
     - 27 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 
   * - Coverage, lines and branches
     - 100%, 99.2%
     - 100%, 98.1%
     - 
   * - Cells
     - 6,536 placed
     - 37,065 placed, 63,209 with four partitions
     - 
   * - Die
     - 582.08 x 291.04 um
     - 2,619.32 x 2,021.76 um
     - 

The project's checks on the final netlists:

.. code-block:: text

   scan_shift: trg_channel: 1952 registers on chains, 1952 in the netlist
   scan_shift: snowpack_trg: 6461 top registers on chains 8 to 10, 6461 in the netlist
   scan_shift: PASS (trg_channel snowpack_trg)
   four_state: PASS                  (RTL and final netlists, func and test_mode)
   flat-timing: PASS in every mode and corner
   idle_ratio: standard-cell power idle/workload 11.76% (limit 15%)
   read_latency: worst read latency 5 clocks on the final netlists (limit 6)

The idle ratio is 8.57 mW against 72.84 mW of standard-cell power, of which
5.33 and 18.95 mW are the clock trees.

What this run did not settle
----------------------------

Global routing of the top still ends with 6 tracks of overflow, listed in
``signoff/pending``, and detailed routing clears them. The top's mutant draw
meets its bar of 85% with no mutant to spare, and the survivors and the
control mutants that no legal input reaches are those of
``bench_02_mutant_draw``. SRAM paths and bank power rest on the SRAM's
typical-only views and the specification's 6 mW a bank, so those figures are
estimates. The idle ratio leaves out glitch power.
