Release 1.0: clean sign-off, hand-off and release bars
======================================================

Release 1.0 is commit ``7c57173``. From a fresh clone of it, with the locked
limits beside the clone, ``make signoff`` rebuilt both levels from the RTL to
GDS and ran every sign-off step, ``make handoff`` collected the views, and
``signoff run --release`` judged both levels again against the release bars.
Every step passed, and the release bars passed at both levels. The whole
``make signoff`` took 64 minutes, against 74 for ``signoff_02_clean_run``,
mostly because the bench now builds in two minutes.

The layout inputs of this commit are those of commit ``5e115c5``, which had
been run whole the same way an hour before. Both runs gave the same final
DEF files and the same sign-off figures.

.. code-block:: sh

   git clone /work/main final && cd final && mkdir build
   make signoff
   make handoff
   signoff run signoff/trg_channel.toml --release -j 8 --out build/release_trg_channel
   signoff run signoff/snowpack_trg.toml --release -j 8 --out build/release_snowpack_trg

Steps of ``make signoff``
-------------------------

.. code-block:: text

   signoff: final-trg_channel+abstract-trg_channel passed in 31 s
   signoff: final-snowpack_trg+abstract-snowpack_trg passed in 228 s
   signoff: signoff-run-trg_channel passed in 495 s
   signoff: signoff-run-snowpack_trg passed in 1081 s
   signoff: scan-shift passed in 1331 s
   signoff: four-state passed in 1 s
   signoff: floorplan-check-trg_channel passed in 2 s
   signoff: floorplan-check-snowpack_trg passed in 5 s
   signoff: flat-timing passed in 10 s
   signoff: idle-ratio passed in 214 s
   signoff: read-latency passed in 0 s
   signoff: sample-to-bank passed in 446 s
   12 passed, 0 failed

.. code-block:: text

   SIGNOFF PASS trg_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS snowpack_trg: 30 passed; not applicable: frozen, rebuilt, faults, record
   scan_shift: snowpack_trg: 6461 top registers on chains 8 to 10, 6461 in the netlist
   scan_shift: PASS (trg_channel snowpack_trg)
   four_state: PASS
   flat-timing: PASS in every mode and corner
   idle_ratio: standard-cell power idle/workload 10.91% (limit 15%)
   read_latency: worst read latency 5 clocks on the final netlists (limit 6), in 0 s
   sample_to_bank: 2 level(s) measured (rtl=9 netlist=9) in 446 s
   FIGURE sample_to_bank_clocks 9

Release bars
------------

.. code-block:: text

   SIGNOFF PASS trg_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS snowpack_trg: 31 passed; not applicable: frozen, rebuilt, faults

The release runs judged the same layouts again, with the lock, the goals
and the record check against ``runs/signoff.csv`` included, and found
nothing that the ``make signoff`` runs had not. Their figures equal those
runs' figures.

Figures
-------

The figures before are those of the clean run of commit ``4d80295`` (run
record ``signoff_02_clean_run``). The RTL is the same; the bench has the
cases S3 to S5 (run record ``bench_04_review_cases``), and the partition's
sample and scan budgets were raised, which gave a new partition layout and a
rebuilt top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``4d80295``)
     - Release (``7c57173``)
   * - Partition setup slack, func, ss
     - +0.653 ns
     - +0.620 ns (``rec_data[2]`` to ``scan_out[0]``)
   * - Top setup slack, func, ss
     - +1.380 ns
     - +1.668 ns (``b_mask`` to ``head_windows``)
   * - Flat setup slack, func, ss
     - +1.238 ns
     - +1.033 ns (inside ``u_channel1``'s interpolator)
   * - Hold slack at ff: partition, top, flat
     - +0.079, +0.126, +0.107 ns
     - +0.071, +0.134, +0.123 ns
   * - Setup slack, shift, ss: partition, top, flat
     - +38.15, +9.084, +9.083 ns
     - +34.12, +8.976, +8.975 ns
   * - Port-register skew at ss: partition; top ``clk_sample``, ``clk_reg``
     - 0.042; 0.323, 0.044 ns
     - 0.041; 0.338, 0.022 ns
   * - Static IR drop: partition, top
     - 0.006%, 0.033%
     - 0.006%, 0.033%
   * - Power on the workload, tt: partition, top
     - 11.17, 134.8 mW
     - 11.02, 133.2 mW
   * - Idle ratio
     - 11.76% (8.57 of 72.84 mW)
     - 10.91% (7.76 of 71.13 mW)
   * - Read latency, recorded rate
     - 5 clocks, 640 MS/s
     - 5 clocks, 640 MS/s
   * - Sample-to-bank latency
     - not measured
     - 9 clocks, every bank, map and decimation, RTL and netlists
   * - Mutants, all and control: partition; top
     - 27 of 30, 17 of 20; 26 of 30, 17 of 20
     - 27 of 30, 17 of 20; 26 of 30, 17 of 20
   * - Coverage, lines and branches: partition; top
     - 100%, 99.2%; 100%, 98.1%
     - 100%, 99.2%; 100%, 98.1%
   * - Placed cells: partition, top, all
     - 6,536, 37,065, 63,209
     - 6,486, 37,977, 63,921
   * - Cell area: partition, top
     - 82,605, 396,386 um2
     - 82,833, 393,610 um2
   * - Die area: partition, top (goals)
     - 169,409, 5,295,600 um2
     - the same, within 166,000 to 170,000 and at most 5,300,000 um2
   * - Global-route overflow: partition, top
     - 1, 6 tracks
     - 4, 10 tracks
   * - Router violations, DRC, LVS, antennas
     - none
     - none

Partition budgets
-----------------

The flat timing check now prints the delay outside each partition interface
beside the partition's budget. On the layouts of ``signoff_02_clean_run`` the
samples took 5.62 ns against 5.5 ns, and the scan ports in ``shift`` 12.2 ns
against 10 ns. The budgets were raised to 6.0 and 14 ns. On the new layouts
the scan ports keep 2.1 ns, but the samples take 6.244 ns, so the overrun
moved with the layout rather than closing:

.. code-block:: text

   flat_timing: boundary samples input worst outside delay 6.244 ns, budget 6.000 ns, margin -0.244 ns, at u_channel2/smp_data[6]
   flat_timing: boundary scan input worst outside delay 11.897 ns, budget 14.000 ns, margin 2.103 ns, at u_channel3/scan_in[0]

The top's hold buffers on the sample nets follow the partition's input hold,
which moves with the partition's layout, and the top's registers see the
clock up to 0.11 ns after the partitions' in the flat run. A 7.0 ns sample
budget (commit ``c0d310e``) was then run whole from a clean clone. The
partition passed, but the top's sign-off run failed its antenna check on two
nets that reach partition pins, which the flow's own check after routing did
not report:

.. code-block:: text

   SIGNOFF PASS trg_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   FAIL  antenna      0 of 1 items passed, 173 s
           fail nets: 2 nets break an antenna rule: net1982 on met3 at u_channel1/scan_in[0] (ratio 635.83,
           at most 400.00), net5631 on met3 at u_channel3/cfg_data[8] (ratio 457.77, at most 400.00)
   SIGNOFF FAIL snowpack_trg (not signed off): 29 passed; failed: antenna; not applicable: frozen, rebuilt, faults, record

That run was stopped, the 7.0 ns budget was reverted, and the release keeps
6.0 ns. The overrun of 0.244 ns stands in ``signoff/pending`` as
``partition_sample_budget``. It costs no timing: the partition's input
registers stand at its pins, and the flat setup slack is +1.033 ns.

Hand-off
--------

``make handoff`` collected the views of both levels from the same build
and checked that each report is newer than the final netlists and passed:

.. code-block:: text

   handoff: trg_channel into build/handoff/trg_channel
       11018420  trg_channel.gds              9609335  trg_channel_slow.spef
         142464  trg_channel.lef              9540181  trg_channel_typical.spef
        1044609  trg_channel.v                9468602  trg_channel_fast.spef
         854914  trg_channel_slow.lib          151693  trg_channel_func.sdc
        1004827  trg_channel_typical.lib       151834  trg_channel_shift.sdc
         997457  trg_channel_fast.lib            2372  trg_channel_budgets.txt
                                                31093  trg_channel_pins.txt
   handoff: snowpack_trg into build/handoff/snowpack_trg
       95333354  snowpack_trg.gds            58537038  snowpack_trg_slow.spef
         333442  snowpack_trg.lef            57680194  snowpack_trg_typical.spef
        5635453  snowpack_trg.v              56989023  snowpack_trg_fast.spef
        1534585  snowpack_trg_slow.lib         437822  snowpack_trg_func.sdc
         621037  snowpack_trg_typical.lib      438248  snowpack_trg_shift.sdc
        1838601  snowpack_trg_fast.lib           3300  snowpack_trg_budgets.txt
          70273  snowpack_trg_pins.txt            843  snowpack_trg_lanes.txt
           2302  snowpack_trg_idle_ratio.log   195547  snowpack_trg_idle_power.log
         195563  snowpack_trg_workload_power.log 3773  snowpack_trg_sample_to_bank.log
            206  snowpack_trg_read_latency.log   3773  snowpack_trg_workload.log

The lane check found each partition's sample pins facing the top's
``smpN`` pins in lane order, with the largest offset 0.000 um at all four.

What was not run, and what stays open
-------------------------------------

* The samples reach the partitions' pins 0.244 ns past the partition's
  input budget (``partition_sample_budget`` in ``signoff/pending``).
* Global routing ends with 10 tracks of overflow at the top and 4 in the
  partition, which detailed routing clears (``top_global_route``).
* The sign-off command's ``record`` check was not applicable in the
  ``make signoff`` runs, which wrote ``runs/signoff.csv``. The release runs
  compared their figures with it and passed.
* ``faults``, ``frozen`` and ``rebuilt`` had nothing to judge: the project
  lists no planted fault, freezes no database and commits no built view.
* SRAM paths, bank power and the IR drop rest on the SRAM's typical-only
  view and the specification's 6 mW a bank, so they are estimates. The idle
  ratio leaves out glitch power.
* The GDS has no metal fill, which is left to the chip.
