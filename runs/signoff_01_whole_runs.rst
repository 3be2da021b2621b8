Sign-off: whole runs of both levels
===================================

The sign-off command ran whole on the partition and then on the top, each with
eight threads and ``--record``, one run at a time:

.. code-block:: sh

   make signoff-run-trg_channel
   make signoff-run-snowpack_trg

Five whole runs decided something. The last pair, on the layouts of commit
``4fc2054`` (RTL frozen at ``5e2616c``, bench of ``1b74674``), both end with
SIGNOFF PASS, and ``runs/signoff.csv`` contains their figures.

.. list-table::
   :header-rows: 1

   * - Run
     - Layouts
     - Verdict
     - What followed
   * - Partition, first
     - flow of ``b81ba24``
     - FAIL on ``record`` alone
     - The ``trg_channel:record`` row of ``signoff/pending`` had nothing under
       it any more, and was removed.
   * - Partition, second
     - flow of ``b81ba24``
     - PASS, 27 checks
     - The make target failed on its own verdict test, which compared the
       whole last line with ``SIGNOFF PASS``. It now takes the line's start.
   * - Top, first
     - flow of ``b81ba24``
     - PASS, 30 checks
     - The four-state check of the final netlists then failed on
       ``scan_out[9:8]`` (``checks_04_final_layouts``), and the scan stitch
       changed.
   * - Partition, third
     - flow of ``c54717f``
     - PASS, 27 checks
     - Its DEF, netlist and views came out identical. The GDS differs in its
       header's date only, so the run was repeated for the hand-off's check.
   * - Top, second
     - flow of ``c54717f``
     - FAIL on ``antenna``
     - A diode at each partition's clock input, in ``4fc2054``.
   * - Top, third
     - flow of ``4fc2054``
     - PASS, 30 checks
     - 

The top's antenna failure, in the second top run:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 84 s
           fail nets: 1 nets break an antenna rule: clknet_leaf_3_clk_sample on met3 at
                u_channel0/clk_sample (ratio 477.58, at most 400.00)

The partition's clock pin has 0.495 um2 of gate, one input buffer, and the
top's clock leaf reached it over a long met3 run after the chain change moved
the tree. The router's own check does not count the partition's side of the
pin, so the global-route hook now places a diode at the clock input as it
already did at the exposed configuration inputs. The routed top then passed
the antenna, slack and electrical checks in a run of their own before the
whole run.

Final runs
----------

.. code-block:: text

   PASS  lvs          9 of 9 items passed, 521 s
   SIGNOFF PASS trg_channel: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

   PASS  antenna      1 of 1 items passed
   PASS  mutants      2 of 2 items passed, 1930 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS snowpack_trg: 30 passed; not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trg_channel``
     - ``snowpack_trg``
   * - Setup slack, func, ss
     - +0.653 ns (to ``scan_out[0]``)
     - +1.753 ns (``b_mask`` to the fate queue)
   * - Hold slack, func, ff
     - +0.079 ns
     - +0.129 ns
   * - Setup slack, shift, ss
     - +38.15 ns
     - +9.005 ns
   * - Port-register skew, func, ss
     - 0.042 ns of 0.3
     - 0.237 ns (``clk_sample``) and 0.018 ns (``clk_reg``) of 0.5 and 0.6
   * - Clock insertion delay, ss
     - 1.997 ns
     - 3.605 ns (``clk_sample``), 1.546 ns (``clk_reg``)
   * - Static IR drop
     - 0.006% of 1%
     - 0.033% of 2% (6 mW a bank, estimate)
   * - Power on the workload, tt
     - 11.17 mW
     - 134.9 mW, 110.5 mW of it in the banks
   * - DRC, LVS, antennas
     - clean
     - clean
   * - Mutants, all and control
     - 27 of 30, 17 of 20
     - 26 of 30, 16 of 20
   * - Coverage, lines and branches
     - 100%, 99.2%
     - 100%, 98.1%
   * - Placed cells
     - 6,536
     - 36,662, and 62,806 with four partitions

In the top's mutant draw, mutant 15 was proved equivalent in every top run
here, so the draw met its bar with no spare (``bench_02_mutant_draw``).
Figures on SRAM paths rest on the SRAM's typical-only timing view, derated by
10%, and are estimates.

Not checked by these runs
-------------------------

The command does not time both levels flat, simulate the scan shift or the
four-state start, or measure the idle ratio. Those ran on the final netlists
with the project's own scripts (``checks_04_final_layouts``). The DRC deck
did not check density, as its note says. The steps ran one at a time on one
build, not as one ``make signoff`` from a clean checkout.
