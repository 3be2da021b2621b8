Idle power ratio and read latency
=================================

The specification's power section holds standard-cell power with the trigger
disarmed and samples still streaming to 15% of full load, and the top's
goals hold the worst read latency to 6 clocks. The sign-off command does
not measure either target, so this run added two checks of its own,
``make idle-ratio`` and ``make read-latency``, and ran them on the last
routed layouts. The read latency passed with 5 clocks. The idle ratio failed
with 18.47%, and the miss is listed in ``signoff/pending``.

Method
------

``tests/idle_ratio.sh`` runs the bench's ``test=idle`` and
``test=workload`` runs on the top's final netlist with the partition's
netlist in its four places, the kit's cell models (``FUNCTIONAL``, an empty
``UNIT_DELAY``) and the kit's SRAM model, in the simulator, which writes the
activity of every cell pin as SAIF (the "Tools" document, section
"Gate-level activity"). The two runs go side by side. Each window lies in steady
traffic, and the script checks this against the run's own log:

.. list-table::
   :header-rows: 1

   * - Run
     - Window
     - Steady from
   * - ``test=idle``
     - 38,000 ns to the end of the run (72,773 ns)
     - ``FIGURE idle_start_ns`` at 37,506 ns
   * - ``test=workload``
     - 12,000 ns to the end of the run (184,313 ns)
     - the first record at 9,373 ns

The power report (``flow/check/power.tcl``) runs in the layout session. It
reads the typical Liberty of the cells (``tt_025C_1v80``) and of the SRAM,
links both netlists with their hierarchy, reads the top's SPEF and then the
partition's once for each of ``u_channel0`` to ``u_channel3``, reads the
``func`` constraints with propagated clocks, and reads the SAIF at the scope
``snowpack_trg_tb/dut``. The typical corner is used because the SRAM is
characterized only there, and a ratio of two runs depends little on the
corner. Clock pins ahead of the clock gates take the clock's activity from
the constraints, and every other pin takes the simulated one. Standard-cell
power is the total less the eight banks, and the script checks that the
macro group is exactly the banks.

The script fails on a missing input, a SPEF of another design, a failed or
timed-out simulation, a window outside steady traffic, activity on under
95% of pins, parasitics on under 98% of nets, an unread report, and a ratio
over 15% (``--limit-pct``).

``tests/read_latency.sh`` takes ``FIGURE read_latency_clocks`` from the
workload run of the idle ratio check when that run is newer than both
netlists and names them, and otherwise simulates the workload run itself
without activity. It fails on a run that did not pass, a missing or repeated
figure, and a latency over 6 clocks (``--limit``).

Inputs
------

The default inputs are the final netlists under ``build/*/final`` and the
sign-off command's parasitics under ``build/signoff``. A new layout of both
levels was being built during this run. The partition's final netlist was
replaced at 09:15, the top's final folder was removed while it was rebuilt,
and no sign-off run has written parasitics for the new layouts yet. The run
therefore read the netlists that the sign-off command exported from the
layouts that it extracted, with their parasitics:

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Parasitics
   * - ``snowpack_trg``
     - ``build/signoff_snowpack_trg_try3/layout/final.v``, the routed top
       of run record ``snowpack_trg_03_route_signoff``
     - ``build/signoff_snowpack_trg_try3/parasitics/tt_025C_1v80.spef``
   * - ``trg_channel``
     - ``build/signoff_trg_channel_try2/layout/final.v``, the routed
       partition of run record ``trg_channel_05_route_signoff``
     - ``build/signoff_trg_channel_try2/parasitics/tt_025C_1v80.spef``

::

    make idle-ratio NUM_CORES=2 IDLE_RATIO_OPTIONS="\
        --top-netlist build/signoff_snowpack_trg_try3/layout/final.v \
        --partition-netlist build/signoff_trg_channel_try2/layout/final.v \
        --top-parasitics build/signoff_snowpack_trg_try3/parasitics \
        --partition-parasitics build/signoff_trg_channel_try2/parasitics"
    make read-latency READ_LATENCY_OPTIONS="\
        --top-netlist build/signoff_snowpack_trg_try3/layout/final.v \
        --partition-netlist build/signoff_trg_channel_try2/layout/final.v"

The same layouts' final netlists, copied before they were replaced (the
top's ``build/snowpack_trg/final/snowpack_trg.v`` of 07:45 and the
partition's ``build/trg_channel/netlist/trg_channel.v`` of 05:25), gave the
same ratio, 18.47%. They lack the 238 antenna diodes, whose pin loads are
then missing. That run used the bench as committed. The run above found
uncommitted edits in the bench (a new run and two reset checks), which
leave the idle and workload stimulus unchanged.

Results
-------

Both runs passed the bench on the netlists. Activity reached all 227,654
pins in both runs, and parasitics 99.32% of the 64,819 nets. The 443 drivers
without parasitics either drive nothing (the SRAMs' port 0 data outputs,
unused carry and sum outputs, dummy loads and one buffer) or are tie cells,
whose nets never switch.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Idle
     - Workload
   * - Sequential
     - 6.722
     - 44.567
   * - Combinational
     - 1.009
     - 14.332
   * - Clock
     - 6.969
     - 20.683
   * - Macro (the eight banks)
     - 0.142
     - 18.349
   * - Total
     - 14.842
     - 97.931
   * - Standard cells
     - 14.700
     - 79.582

::

    idle_ratio: standard-cell power idle/workload 18.47% (limit 15%)
    idle_ratio: FAIL: idle standard-cell power is 18.47% of the workload's, over 15%
    read_latency: worst read latency 5 clocks on the final netlists (limit 6), in 0 s
    read_latency: PASS

The idle standard-cell power splits into 10.44 mW in the top's own cells and
4.26 mW in the four partitions. While disarmed, 1,412 of the top's 6,386
registers and 528 of the partitions' 7,804 still see a clock edge, and the
top's tree and registers account for most of the idle figure. The ratio
would need about 2.8 mW less idle power to meet 15%.

The worst read latency on the netlists is 5 clocks, as in the RTL. The bench
also fails any read without backpressure that takes other than 5 clocks.

Failures on bad inputs
----------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - The run above
     - FAIL, 18.47% over 15%
   * - The same activity with ``--limit-pct 20``
     - PASS
   * - ``--partition-parasitics build/signoff_trg_channel_try9/parasitics``
     - FAIL, missing ``tt_025C_1v80.spef``
   * - The default netlists while the top's final folder was rebuilt
     - FAIL, missing ``build/snowpack_trg/final/snowpack_trg.v``
   * - ``GATE_ACTIVITY_LIMIT=5``
     - FAIL, both simulations at the time limit (exit 124)
   * - openroad as the power session
     - FAIL, activity on 66.82% of pins, because its SAIF reader misses
       every instance with an escaped name, and every register has one
   * - The partition's new netlist against the partition's old SPEF
     - FAIL, parasitics on 88.16% of nets (1,187 drivers without, 6,516
       in part)
   * - A session that prints a report cut off after its first group
     - FAIL, a group, annotation or bank line is missing
   * - ``--limit 4`` for the read latency
     - FAIL, 5 clocks over 4
   * - A workload log without its ``FIGURE read_latency_clocks`` line
     - FAIL, no line ``FIGURE read_latency_clocks``
   * - The same log dated before the netlists
     - FAIL, not a workload run of the netlists newer than both

Time
----

``make idle-ratio`` took 194 s on two threads: 186 s for the two
simulations side by side (idle 44 s, workload 186 s, most of it writing the
activity) and 7 s for both power reports. With ``--reuse-activity`` it
takes 7 s. ``make read-latency`` takes well under a second when it reuses
the workload run, and about 2 s when it simulates the run itself.

Estimates and what was not checked
----------------------------------

* The SRAM has a typical view only. The banks are not in the ratio, but
  their pin loads are.
* The figures are of the last routed layouts, which the new layouts will
  replace today. Run ``make idle-ratio`` and ``make read-latency`` again on
  those, with the sign-off command's parasitics, once they exist.
* The activity comes from a simulation without delays, so glitch power is
  not counted. It would add more to the workload, with its data paths
  active, than to the idle run, so the true ratio is likely a little lower.
  How much lower was not measured.
* Each run was simulated from one random start (``-initreg random:1``).
