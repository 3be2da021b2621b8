Checks: cell classes of the top and slew at the SRAM pins
=========================================================

Two scripts were added for release 1.2, and both run in ``make signoff``.
Each was run on the release 1.1 build (a clean checkout of ``d1d7132``, its
sign-off parasitics and its idle ratio activity) and then on bad inputs.

Cell classes
------------

``make cell-classes`` reads the top's final database in a layout session, with
the kit's tt Liberty, the sign-off command's tt parasitics and the activity of
the idle and workload runs of the idle ratio check. It sorts every instance
into a class by query: synthesized logic, logic rebuilt by repair, repair
buffers by the class of net that they drive (walked back to the root driver
and forward to the final loads), hold cells by their timing end, clock tree
cells by clock and branch, and physical cells. Each row gives the count, the
cell area and the power of both runs. The totals must equal the database's
instance count and the session's own total power less the macros, and the
activity must cover 95% of the top-level pins. It also reports the clock tree
by branch and each clock gate's enable share in both runs.

On release 1.1 it took 14 s:

.. code-block:: text

   cell_classes: group           count  workload mW    idle mW
   cell_classes: macro              12      18.8321     0.1418
   cell_classes: synthesized     17014       9.8850     2.0188
   cell_classes: layout logic     4119       0.1747     0.0037
   cell_classes: repair          12920       6.8839     0.4454
   cell_classes: hold             1117       0.1809     0.0000
   cell_classes: clock tree       1779       6.4484     3.5461
   cell_classes: physical       248851       0.0000     0.0000
   cell_classes: unclassified        0       0.0000     0.0000
   cell_classes: workload: standard cells 23.573056 mW by class, 23.573060 mW by report_power less macros
   cell_classes: idle: standard cells 6.014048 mW by class, 6.014048 mW by report_power less macros
   cell_classes: 0 of 113 clock gates enabled for more than half the idle window
   cell_classes: PASS

With the activity of another netlist (an older build's runs) it failed, since
only 57% of the pins matched:

.. code-block:: text

   cell_classes: FAIL: workload: the SAIF annotates 57.29% of top-level pins, under the floor of 95%
   cell_classes: FAIL: no SAIF times for the enables of 52 gates, first banks[1].u_bank.u_write_gate.u_cell (workload)

With the tt SPEF missing it failed before the session started. The trials of
records ``snowpack_trg_09_slew_limit`` and ``snowpack_trg_10_capture_clock_tree``
ran it with the floor lowered (``--saif-floor-pct 50``) and the release 1.1
activity, and the report then says that the timer carries the activity
through the cells that the release netlist does not have.

Slew at the SRAM pins
---------------------

``make sram-pin-slew`` links the top's final netlist with the partitions as
macros, reads the sign-off command's ss parasitics and the constraints, and
measures the largest rise and fall slew on every input of the eight SRAMs
against the view's own ``default_max_transition``. It fails on a pin over the
limit, a pin without a timed slew, a missing parasitic on a net to an SRAM,
or a missing input. The tied ``web0`` and ``wmask0`` pins have no arrival and
are counted apart. The final netlist leaves out the antenna diodes, which
the SPEF still names, so the script puts them back before it reads the SPEF.

On release 1.1 it took 2 s:

.. code-block:: text

   sram_pin_slew: limit 0.500 ns, the view's default_max_transition
   sram_pin_slew: 432 pins timed, 40 held by tie cells, 0 over the limit
   sram_pin_slew: worst data pin banks[4].u_bank.u_sram/addr0[6] 0.403 ns rise, driven by rebuffer3801/Y (sky130_fd_sc_hd__inv_4), limit 0.500 ns, margin 0.097 ns
   sram_pin_slew: PASS

With the limit set to 0.05 ns and with the SPEF missing it failed:

.. code-block:: text

   sram_pin_slew: limit 0.050 ns from SRAM_PIN_SLEW_LIMIT, in place of the view's 0.500 ns
   sram_pin_slew: 432 pins timed, 40 held by tie cells, 432 over the limit
   sram_pin_slew: FAIL, 432 faults

   sram_pin_slew: FAIL, missing spef file .../ss_100C_1v60.spef

It also failed on a SPEF with the net of ``banks[4]`` ``addr0[6]`` cut out,
and on a copy of the SRAM view without its default limit.

Not checked
-----------

The class report's rules for repair buffers take a cell's unit from the
nearest registers where names carry no hierarchy, so a buffer between two
units is counted in one of them. Per-instance power comes from the timer's
own Tcl call for one instance, and the sum is checked against its report.
