Release 1.1: clean sign-off, hand-off and release bars
======================================================

Release 1.1 is commit ``d1d7132``. It differs from release 1.0 in four ways:
the partition has lost its unused ``rec_wide`` output, it puts two diodes at
every input pin, it pads its own sample inputs for hold against a minimum
budget of -0.3 ns, and the top sizes up clock drivers near the slew limit
after routing (run record ``snowpack_trg_08_partition_pins``). From a fresh
clone of that commit, with the locked limits beside the clone, ``make
signoff`` rebuilt both levels from the RTL to GDS and ran every sign-off
step, ``make handoff`` collected the views, and ``signoff run --release``
judged both levels again against the release bars. Every step passed.

Commands
--------

``REPOSITORY`` is any clone of the project or its remote. Put the locked
limits where ``signoff lock`` looks for them beside the checkout (``signoff
help`` names the place), or the lock check fails. ``build`` may also be a
link to a cache folder.

.. code-block:: sh

   git clone REPOSITORY release && cd release && git checkout d1d7132
   mkdir build
   make signoff
   make handoff
   signoff run signoff/trg_channel.toml --release -j 8 --out build/release_trg_channel
   signoff run signoff/snowpack_trg.toml --release -j 8 --out build/release_snowpack_trg

The run used an empty environment apart from ``PATH``, ``PDK_ROOT``,
``PDK``, ``PYTHON_EXE``, ``FLOW_HOME`` and a fresh ``HOME``. ``make
signoff`` took 66 minutes, against 64 for release 1.0: the top's sign-off
run took 1,258 s against 1,081 s.

Steps of ``make signoff``
-------------------------

.. code-block:: text

   signoff: final-trg_channel+abstract-trg_channel passed in 35 s
   signoff: final-snowpack_trg+abstract-snowpack_trg passed in 118 s
   signoff: signoff-run-trg_channel passed in 554 s
   signoff: signoff-run-snowpack_trg passed in 1258 s
   signoff: scan-shift passed in 1288 s
   signoff: four-state passed in 2 s
   signoff: floorplan-check-trg_channel passed in 3 s
   signoff: floorplan-check-snowpack_trg passed in 6 s
   signoff: flat-timing passed in 16 s
   signoff: idle-ratio passed in 239 s
   signoff: read-latency passed in 0 s
   signoff: sample-to-bank passed in 465 s
   12 passed, 0 failed

.. code-block:: text

   SIGNOFF PASS trg_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS snowpack_trg: 30 passed; not applicable: frozen, rebuilt, faults, record
   scan_shift: snowpack_trg: 6461 top registers on chains 8 to 10, 6461 in the netlist
   scan_shift: PASS (trg_channel snowpack_trg)
   four_state: PASS
   flat-timing: PASS in every mode and corner
   idle_ratio: standard-cell power idle/workload 11.07% (limit 15%)
   read_latency: worst read latency 5 clocks on the final netlists (limit 6), in 0 s
   sample_to_bank: 2 level(s) measured (rtl=9 netlist=9) in 465 s
   FIGURE sample_to_bank_clocks 9

Release bars
------------

.. code-block:: text

   SIGNOFF PASS trg_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS snowpack_trg: 31 passed; not applicable: frozen, rebuilt, faults

The release runs judged the same layouts again, with the lock, the goals
and the record check against ``runs/signoff.csv`` included, and found
nothing that the ``make signoff`` runs had not.

Mutants
-------

The top's mutant check passed in both runs with 26 of 30 over all modules.
In the ``make signoff`` run the first proof of mutant 15 finished (10.78 s
of CPU time) and the second did not, so the command set the mutant aside
rather than counting it as proved; mutant 103 (``distance`` of channel 0's
carried state left out of reset) was not proved either, and survived, which
left the control draw at 16 of 20. In the release run both proofs of 15
finished (11.43 s and 19.09 s of the 26 s limit) and 103 was proved, with 17
of 20 in control logic. Both are among the survivors that no legal input can
reach (run records ``bench_03_control_survivors`` and
``bench_05_top_mutant_verdict``). The top's verdict still rests on the
proof of mutant 15 finishing in its CPU time limit, which a slower machine
can miss, as ``bench_05_top_mutant_verdict`` describes.

Partition boundary
------------------

The samples' hold repair moved into the partition, and every interface now
keeps a positive margin. The boundary lines of ``make flat-timing`` before
(``release_1_0``) and after, in ``func`` at ss, and the earliest at ff:

.. code-block:: text

   release 1.0
   flat_timing: boundary samples input worst outside delay 6.244 ns, budget 6.000 ns, margin -0.244 ns, at u_channel2/smp_data[6]
   release 1.1
   flat_timing: boundary samples input worst outside delay 5.484 ns, budget 6.000 ns, margin 0.516 ns, at u_channel3/smp_valid
   flat_timing: boundary samples input earliest outside delay 0.065 ns, hold budget -0.300 ns, margin 0.365 ns, at u_channel0/smp_data[34]
   flat_timing: boundary configuration input worst outside delay 4.459 ns, budget 7.000 ns, margin 2.541 ns, at u_channel0/cfg_data[14]
   flat_timing: boundary selection input worst outside delay 1.610 ns, budget 7.000 ns, margin 5.390 ns, at u_channel0/sel_lane[0]
   flat_timing: boundary run input worst outside delay 2.132 ns, budget 7.000 ns, margin 4.868 ns, at u_channel0/run
   flat_timing: boundary reset input worst outside delay 2.416 ns, budget 5.500 ns, margin 3.084 ns, at u_channel3/rst_sample_n
   flat_timing: boundary event output worst outside delay 2.938 ns, budget 8.500 ns, margin 5.562 ns, at u_channel3/evt_valid
   flat_timing: boundary record output worst outside delay 2.011 ns, budget 8.500 ns, margin 6.489 ns, at u_channel3/rec_data[45]
   flat_timing: boundary fraction output worst outside delay 3.726 ns, budget 8.500 ns, margin 4.774 ns, at u_channel0/frac[1]
   flat_timing: boundary scan input worst outside delay 4.043 ns, budget 10.000 ns, margin 5.957 ns, at u_channel3/scan_in[0]
   flat_timing: boundary scan output worst outside delay 3.533 ns, budget 10.000 ns, margin 6.467 ns, at u_channel3/scan_out[0]
   shift, ss
   flat_timing: boundary scan input worst outside delay 12.043 ns, budget 14.000 ns, margin 1.957 ns, at u_channel3/scan_in[0]
   flat_timing: boundary scan output worst outside delay 11.533 ns, budget 14.000 ns, margin 2.467 ns, at u_channel3/scan_out[0]
   earliest at ff, hold budget 0 ns unless named
   configuration 0.295, event 0.115, fraction 0.249, record 0.012, reset 0.470,
   run 0.334, scan in 0.236, scan out 0.308, selection 0.290 ns

The samples keep 0.516 ns of the 6.0 ns budget, in both modes. In release
1.0 their earliest arrival at ff was 0.051 ns against a hold budget of 0 ns
(integration notes of that release). The record
word's earliest arrival at ff has the least hold margin, 0.012 ns, at
``u_channel2/rec_data[21]``; it was 0.060 ns in release 1.0.

Antenna protection
------------------

The partition's abstract gives every one of its 178 inputs an
``ANTENNADIFFAREA`` of 0.8694 um2 on met3 (two ``diode_2`` cells at each
pin). The top's layout has 323 diodes of its own, from its antenna repair,
and none of them lies on a net that reaches a partition input (each net
read from the final database). The sign-off antenna check passed at both
levels:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 605 s

So the nets at partition pins pass with the partition's own protection
alone. On the first layout with one diode an input, one net did not (run
record ``snowpack_trg_08_partition_pins``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``7c57173``)
     - Release 1.1 (``d1d7132``)
   * - Partition setup slack, func, ss
     - +0.620 ns
     - +0.687 ns
   * - Top setup slack, func, ss
     - +1.668 ns
     - +2.023 ns
   * - Flat setup slack, func, ss
     - +1.033 ns
     - +0.715 ns
   * - Hold slack at ff: partition, top, flat
     - +0.071, +0.134, +0.123 ns
     - +0.094, +0.130, +0.130 ns
   * - Setup slack, shift, ss: partition, top, flat
     - +15.82, +8.976, +8.975 ns
     - +14.15, +8.950, +8.950 ns
   * - Port-register skew at ss: partition; top ``clk_sample``, ``clk_reg``
     - 0.041; 0.338, 0.022 ns
     - 0.050; 0.241, 0.042 ns
   * - Static IR drop: partition, top
     - 0.006%, 0.033%
     - 0.0056%, 0.033%
   * - Power on the workload, tt: partition, top
     - 11.02, 133.2 mW
     - 11.28, 134.2 mW
   * - Idle ratio
     - 10.91% (7.76 of 71.13 mW)
     - 11.07% (8.01 of 72.32 mW)
   * - Read latency, recorded rate
     - 5 clocks, 640 MS/s
     - 5 clocks, 640 MS/s
   * - Sample-to-bank latency
     - 9 clocks, every bank, map and decimation, RTL and netlists
     - the same
   * - Mutants, all and control: partition; top
     - 27 of 30, 17 of 20; 26 of 30, 17 of 20
     - 27 of 30, 18 of 20; 26 of 30, 16 of 20 (17 of 20 in the release run)
   * - Coverage, lines and branches: partition; top
     - 100%, 99.2%; 100%, 98.1%
     - 100%, 99.2%; 100%, 98.1%
   * - Placed cells: partition, top, all
     - 6,486, 37,977, 63,921
     - 7,095, 37,347, 65,727
   * - Synthesized cells: partition, top
     - 5,733, 19,725
     - 5,692, 19,861
   * - Cell area: partition, top
     - 82,833, 393,610 um2
     - 84,939, 397,883 um2
   * - Partition utilization
     - 52.2%
     - 53.5%
   * - Die area: partition, top (goals)
     - 169,409, 5,295,636 um2
     - the same
   * - Global-route overflow: partition, top
     - 0, 10 tracks
     - 0, 1 track
   * - Router violations, DRC, LVS, antennas
     - none
     - none

Notes on the figures: the partition's shift setup slack in release 1.0 is
the sign-off report's (+15.82 ns); the README of that release gave +34.12
ns, which that report does not contain. Run record ``release_1_0`` gave the
partition's global-route overflow as 4 tracks, which was the count after the
router's first extra pass; its final congestion report shows none, as in
this release. The top's placed cells fell by 630 because it no longer pads
the sample nets for hold and no longer puts 272 diodes at partition pins.
The flat setup slack is now that of a path inside a partition
(``u_channel0``'s interpolator, ``select_lane[0]`` to ``span[7]``), not of a
path across the boundary.

Global routing of the top ends with one track of overflow on one gcell
edge, at x 1,076 to 1,083 um and y 959 to 966 um, where the channel between
bank rows 1 and 2 meets the west bank column. Detailed routing is clean.

Hand-off
--------

``make handoff`` collected the views of both levels from the same build:

.. code-block:: text

   handoff: trg_channel into build/handoff/trg_channel
       11122990  trg_channel.gds               9831038  trg_channel_slow.spef
         144738  trg_channel.lef               9752801  trg_channel_typical.spef
        1067439  trg_channel.v                 9683447  trg_channel_fast.spef
         846621  trg_channel_slow.lib           151406  trg_channel_func.sdc
         964542  trg_channel_typical.lib        151547  trg_channel_shift.sdc
        1013611  trg_channel_fast.lib             2363  trg_channel_budgets.txt
                                                 31011  trg_channel_pins.txt
   handoff: snowpack_trg into build/handoff/snowpack_trg
       95154628  snowpack_trg.gds            58150166  snowpack_trg_slow.spef
         333249  snowpack_trg.lef            57268675  snowpack_trg_typical.spef
        5596281  snowpack_trg.v              56554828  snowpack_trg_fast.spef
        1530763  snowpack_trg_slow.lib         412182  snowpack_trg_func.sdc
         620306  snowpack_trg_typical.lib      412608  snowpack_trg_shift.sdc
        1827190  snowpack_trg_fast.lib           3300  snowpack_trg_budgets.txt
          70273  snowpack_trg_pins.txt            843  snowpack_trg_lanes.txt
           2306  snowpack_trg_idle_ratio.log   254685  snowpack_trg_idle_power.log
         254701  snowpack_trg_workload_power.log 3773  snowpack_trg_sample_to_bank.log
            206  snowpack_trg_read_latency.log   3853  snowpack_trg_workload.log

The partition's pin table has 333 signal pins (129 west, 204 east), one
fewer than release 1.0 for ``rec_wide``. The lane check found each
partition's sample pins facing the top's ``smpN`` pins in lane order, with
the largest offset 0.000 um at all four.

What was not run, and what stays open
-------------------------------------

* Global routing ends with one track of overflow at the top, which
  detailed routing clears (``top_global_route`` in ``signoff/pending``).
* The top's mutant verdict depends on one proof finishing within its CPU
  time limit, as above.
* The sign-off command's ``record`` check was not applicable in the
  ``make signoff`` runs, which wrote ``runs/signoff.csv``. The release runs
  compared their figures with it.
* ``faults``, ``frozen`` and ``rebuilt`` had nothing to judge: the project
  lists no planted fault, freezes no database and commits no built view.
* SRAM paths, bank power and the IR drop rest on the SRAM's typical-only
  view and the specification's 6 mW a bank, so they are estimates. The idle
  ratio leaves out glitch power.
* The GDS has no metal fill, which is left to the chip.
