Release 1.2: area and power recovery at the top
===============================================

Release 1.2 is commit ``a4a9337``. The RTL, the bench and the partition are
those of release 1.1; the partition's layout and views came out identical.
The top differs in five ways (run records ``snowpack_trg_09_slew_limit`` and
``snowpack_trg_10_capture_clock_tree``):

* the design-wide slew limit is 1.0 ns instead of 0.5 ns, and every SRAM
  input keeps 0.5 ns at the pin through the flow's copy of the SRAM view;
* after the tree is built, the crossbar's capture gates move up the tree,
  so the record words no longer need a hold cell on most bits;
* the tree builder's skew is bounded at 0.3 ns, which gives a balanced tree;
* the row channels' mouth blockage is 120 um deep instead of 80 um;
* after routing, signal drivers over 70% of the slew limit are sized up, as
  clock drivers over 90% were.

Two project checks were added to ``make signoff``: the slew at every SRAM
input, and the top's cell class report (run record
``checks_05_cell_classes_sram_slew``).

From a fresh clone of ``a4a9337``, with the locked limits beside the clone,
``make signoff`` rebuilt both levels from the RTL to GDS and ran every step,
``make handoff`` collected the views, and ``signoff run --release`` judged
both levels against the release bars. Every step passed.

Commands
--------

.. code-block:: sh

   git clone REPOSITORY release && cd release && git checkout a4a9337
   mkdir build
   make signoff
   make handoff
   signoff run signoff/trg_channel.toml --release -j 8 --out build/release_trg_channel
   signoff run signoff/snowpack_trg.toml --release -j 8 --out build/release_snowpack_trg

The run used an empty environment apart from ``PATH``, ``PDK_ROOT``,
``PDK``, ``PYTHON_EXE``, ``FLOW_HOME`` and a fresh ``HOME``. ``make
signoff`` took 62 minutes.

Steps of ``make signoff``
-------------------------

.. code-block:: text

   signoff: final-trg_channel+abstract-trg_channel passed in 31 s
   signoff: final-snowpack_trg+abstract-snowpack_trg passed in 144 s
   signoff: signoff-run-trg_channel passed in 498 s
   signoff: signoff-run-snowpack_trg passed in 973 s
   signoff: scan-shift passed in 1363 s
   signoff: four-state passed in 2 s
   signoff: floorplan-check-trg_channel passed in 3 s
   signoff: floorplan-check-snowpack_trg passed in 6 s
   signoff: flat-timing passed in 14 s
   signoff: sram-pin-slew passed in 2 s
   signoff: idle-ratio passed in 236 s
   signoff: cell-classes passed in 10 s
   signoff: read-latency passed in 0 s
   signoff: sample-to-bank passed in 437 s
   14 passed, 0 failed

.. code-block:: text

   SIGNOFF PASS trg_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS snowpack_trg: 30 passed; not applicable: frozen, rebuilt, faults, record
   flat-timing: PASS in every mode and corner
   sram_pin_slew: worst data pin banks[7].u_bank.u_sram/din0[3] 0.365 ns rise, driven by rebuffer6922/Y (sky130_fd_sc_hd__inv_2), limit 0.500 ns, margin 0.135 ns
   sram_pin_slew: PASS
   idle_ratio: standard-cell power idle/workload 11.84% (limit 15%)
   cell_classes: 0 of 113 clock gates enabled for more than half the idle window
   cell_classes: PASS
   read_latency: worst read latency 5 clocks on the final netlists (limit 6), in 0 s
   FIGURE sample_to_bank_clocks 9

Release bars
------------

.. code-block:: text

   SIGNOFF PASS trg_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS snowpack_trg: 31 passed; not applicable: frozen, rebuilt, faults

The release runs judged the same layouts again, with the lock, the goals
and the record check against ``runs/signoff.csv`` included, and found
nothing that the ``make signoff`` runs had not. In the top's release run the
mutant draw had the same survivors (18, 20, 27 and 32; 91, 102 and 107 in
control logic).

Mutants
-------

The top's mutant check passed with 26 of 30 over all modules and 17 of 20 in
control logic. The survivors over all modules were 18, 20, 27 and 32, all
among those that no legal input can reach (run record
``bench_05_top_mutant_verdict``); mutant 15 was killed in this run. The
partition passed with 27 of 30 and 18 of 20, as in release 1.1. The top's
verdict still rests on the proof of mutant 15 finishing in its CPU time
limit whenever the draw does not kill it, which a slower machine can miss.

Cells and power by class
------------------------

``make cell-classes`` on release 1.1 (before) and in this run (after), each
with the sign-off command's tt parasitics and the activity of its own idle
ratio runs. Area counts the standard cells; power is at tt in mW.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells, 1.1
     - Cells, 1.2
     - Area 1.1 (um2)
     - Area 1.2 (um2)
     - Workload 1.1
     - Workload 1.2
     - Idle 1.1
     - Idle 1.2
   * - Flip-flops, scan flops included
     - 6,461
     - 6,461
     - 182,862
     - 183,126
     - 8.690
     - 9.173
     - 1.770
     - 1.772
   * - Clock gates
     - 113
     - 113
     - 2,272
     - 2,285
     - 0.442
     - 0.419
     - 0.244
     - 0.244
   * - Combinational logic
     - 10,440
     - 12,359
     - 81,371
     - 91,079
     - 0.753
     - 0.868
     - 0.005
     - 0.009
   * - Logic rebuilt by repair
     - 4,119
     - 0
     - 26,649
     - 0
     - 0.175
     - 0
     - 0.004
     - 0
   * - Repair: SRAM write data
     - 1,164
     - 1,017
     - 9,484
     - 5,449
     - 3.044
     - 2.558
     - 0
     - 0
   * - Repair: SRAM address and select
     - 439
     - 359
     - 3,519
     - 2,104
     - 0.563
     - 0.482
     - 0
     - 0
   * - Repair: record words to the crossbar
     - 308
     - 89
     - 2,305
     - 699
     - 0.449
     - 0.051
     - 0
     - 0
   * - Repair: crossbar to the banks
     - 392
     - 230
     - 2,366
     - 1,010
     - 0.624
     - 0.333
     - 0
     - 0
   * - Repair: read data to the east port
     - 1,625
     - 894
     - 11,306
     - 4,957
     - 0.196
     - 0.129
     - 0
     - 0
   * - Repair: spine to the partitions
     - 309
     - 170
     - 2,406
     - 997
     - 0
     - 0
     - 0
     - 0
   * - Repair: samples (port buffers)
     - 516
     - 516
     - 1,987
     - 1,942
     - 0.327
     - 0.323
     - 0.411
     - 0.407
   * - Repair: scan enable and test mode
     - 1,006
     - 595
     - 6,882
     - 3,441
     - 0
     - 0
     - 0
     - 0
   * - Repair: register port, trigger, scan ports
     - 1,093
     - 597
     - 7,942
     - 3,458
     - 0.107
     - 0.074
     - 0.001
     - 0.001
   * - Repair: other nets, by unit
     - 6,068
     - 2,812
     - 36,346
     - 15,599
     - 1.573
     - 0.722
     - 0.033
     - 0.030
   * - Hold: record words at the capture registers
     - 636
     - 196
     - 3,407
     - 926
     - 0.128
     - 0.128
     - 0
     - 0
   * - Hold: all other ends
     - 481
     - 1,080
     - 1,995
     - 4,615
     - 0.052
     - 0.036
     - 0
     - 0
   * - Clock tree, ``clk_sample``
     - 1,727
     - 833
     - 12,729
     - 9,867
     - 6.248
     - 6.261
     - 3.346
     - 3.745
   * - Clock tree, ``clk_reg``
     - 52
     - 45
     - 966
     - 843
     - 0.200
     - 0.181
     - 0.200
     - 0.181
   * - Ties and antenna diodes
     - 398
     - 549
     - 1,090
     - 1,447
     - 0
     - 0
     - 0
     - 0
   * - Total
     - 36,949 and 398
     - 28,366 and 549
     - 397,883
     - 333,845
     - 23.573
     - 21.739
     - 6.014
     - 6.388

Taps (27,856 and 27,686) and fill are left out. The top's cell area fell by
64,038 um2 (16.1%) and its standard-cell power on the workload by 1.83 mW
(7.8%). The repair buffers and inverters fell from 12,920 to 7,279, and the
buffers from slew and load repair by name (``rebuffer`` and ``load_slew``)
from 12,212 to 6,472, 47% fewer; with the 4,119 cells of logic that repair
had rebuilt, the cells that repair added or rebuilt fell from 16,331 to
7,279. The classes that keep most of their buffers need them:

* The SRAM write data keeps 1,017. The write registers of all eight banks
  stand in the spine, up to 1.6 mm from the SRAM pins, which keep 0.5 ns.
  Holding the registers beside the banks overflowed the write channels.
* The samples keep 516, one buffer at each sample port, which the sign-off
  command's electrical check asks of every switching port.
* The scan enable keeps 595, the tree that drives 6,461 scan flops.

The synthesized logic's power rose by 0.6 mW, the cost of the slower edges
at its inputs. The clock tree has half its cells and the same workload power;
its idle power rose by 0.38 mW, since the balanced tree's ungated part is
longer (run record ``snowpack_trg_10_capture_clock_tree``). Whole, the
standard cells of both levels take 70.76 mW on the workload (72.32 mW in
release 1.1) and 8.38 mW idle (8.01 mW), an idle ratio of 11.84%.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``d1d7132``)
     - Release 1.2 (``a4a9337``)
   * - Partition setup slack, func, ss
     - +0.687 ns
     - +0.687 ns
   * - Top setup slack, func, ss
     - +2.023 ns
     - +0.537 ns
   * - Flat setup slack, func, ss
     - +0.715 ns
     - +0.537 ns
   * - Register clock's own worst setup slack, ss: top, flat
     - +3.192, +3.19 ns
     - +2.990, +2.99 ns
   * - Hold slack at ff: partition, top, flat
     - +0.094, +0.130, +0.130 ns
     - +0.094, +0.136, +0.119 ns
   * - Setup slack, shift, ss: partition, top, flat
     - +14.15, +8.950, +8.950 ns
     - +14.15, +9.085, +9.085 ns
   * - Port-register skew at ss: partition; top ``clk_sample``, ``clk_reg``
     - 0.050; 0.241, 0.042 ns
     - 0.050; 0.318, 0.015 ns
   * - Static IR drop: partition, top
     - 0.0056%, 0.033%
     - 0.0056%, 0.033%
   * - Power on the workload, tt (sign-off command): partition, top
     - 11.28, 134.2 mW
     - 11.28, 132.5 mW
   * - Idle ratio
     - 11.07% (8.01 of 72.32 mW)
     - 11.84% (8.38 of 70.76 mW)
   * - Top's standard cells by class, tt: workload, idle
     - 23.57, 6.01 mW
     - 21.74, 6.39 mW
   * - Read latency, recorded rate
     - 5 clocks, 640 MS/s
     - 5 clocks, 640 MS/s
   * - Sample-to-bank latency
     - 9 clocks, every bank, map and decimation, RTL and netlists
     - the same
   * - Mutants, all and control: partition; top
     - 27 of 30, 18 of 20; 26 of 30, 16 of 20 (17 in the release run)
     - 27 of 30, 18 of 20; 26 of 30, 17 of 20
   * - Coverage, lines and branches: partition; top
     - 100%, 99.2%; 100%, 98.1%
     - the same
   * - Placed cells: partition, top, all
     - 7,095, 37,347, 65,727
     - 7,095, 28,915, 57,295
   * - Synthesized cells: partition, top
     - 5,692, 19,861
     - 5,692, 19,098
   * - Cell area: partition, top
     - 84,939, 397,883 um2
     - 84,939, 333,845 um2
   * - Partition utilization
     - 53.5%
     - 53.5%
   * - Die area: partition, top (goals)
     - 169,409, 5,295,636 um2
     - the same
   * - Global-route overflow: partition, top
     - 0, 1 track
     - 0, 6 tracks
   * - Slowest SRAM input at ss (limit 0.5 ns)
     - 0.403 ns
     - 0.365 ns
   * - Router violations, DRC, LVS, antennas
     - none
     - none

The top synthesizes to fewer cells because synthesis reads the same
constraints and their looser slew limit. The register clock's row gives its
own worst path (``reg_addr[0]`` to ``widths_setting[122]``); the README of
release 1.1 gave the sample clock's slack as a bound for it. The top's setup
slack is now that of the record FIFO's head selection (``head[1]`` to
``head_windows[8]``), a select of high fanout that the slower edges slowed
most; the worst path into ``head_windows[8]`` had +2.136 ns in release 1.1.

Partition boundary
------------------

The boundary lines of ``make flat-timing`` in ``func`` at ss, and the
earliest at ff:

.. code-block:: text

   flat_timing: boundary samples input worst outside delay 5.588 ns, budget 6.000 ns, margin 0.412 ns, at u_channel3/smp_valid
   flat_timing: boundary samples input earliest outside delay 0.065 ns, hold budget -0.300 ns, margin 0.365 ns, at u_channel1/smp_data[34]
   flat_timing: boundary configuration input worst outside delay 4.022 ns, budget 7.000 ns, margin 2.978 ns, at u_channel0/cfg_data[20]
   flat_timing: boundary selection input worst outside delay 2.233 ns, budget 7.000 ns, margin 4.767 ns, at u_channel0/sel_lane[2]
   flat_timing: boundary run input worst outside delay 2.094 ns, budget 7.000 ns, margin 4.906 ns, at u_channel3/run
   flat_timing: boundary reset input worst outside delay 4.173 ns, budget 5.500 ns, margin 1.327 ns, at u_channel3/rst_sample_n
   flat_timing: boundary event output worst outside delay 2.538 ns, budget 8.500 ns, margin 5.962 ns, at u_channel0/evt_valid
   flat_timing: boundary record output worst outside delay 1.626 ns, budget 8.500 ns, margin 6.874 ns, at u_channel3/rec_data[13]
   flat_timing: boundary fraction output worst outside delay 3.406 ns, budget 8.500 ns, margin 5.094 ns, at u_channel0/frac[0]
   flat_timing: boundary scan input worst outside delay 5.179 ns, budget 10.000 ns, margin 4.821 ns, at u_channel3/scan_in[0]
   flat_timing: boundary scan output worst outside delay 3.528 ns, budget 10.000 ns, margin 6.472 ns, at u_channel1/scan_out[1]
   shift, ss
   flat_timing: boundary scan input worst outside delay 13.179 ns, budget 14.000 ns, margin 0.821 ns, at u_channel3/scan_in[0]
   flat_timing: boundary scan output worst outside delay 11.528 ns, budget 14.000 ns, margin 2.472 ns, at u_channel1/scan_out[1]
   earliest at ff, hold budget 0 ns unless named
   configuration 0.305, event 0.127, fraction 0.259, record 0.111, reset 0.855,
   run 0.372, scan in 0.198, scan out 0.262, selection 0.325 ns

Every interface keeps a positive margin. The record word's earliest arrival
at ff is 0.111 ns past its hold budget, up from 0.012 ns; it is still the
least hold margin, now beside the event mask's 0.127 ns. The slower edges
took 0.10 ns from the samples' setup margin (0.412 ns) and 1.1 ns from the
scan input's in ``shift`` (0.821 ns, against 1.957 ns). The partition's
inputs see edges of up to 0.76 ns at ss and its record outputs drive up to
172 fF (0.79 ns); the partition's timing views cover both, and the flat
check times them through the partition.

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
       91502482  snowpack_trg.gds            53082283  snowpack_trg_slow.spef
         339827  snowpack_trg.lef            52343579  snowpack_trg_typical.spef
        4812527  snowpack_trg.v              51735260  snowpack_trg_fast.spef
        1792071  snowpack_trg_slow.lib         438796  snowpack_trg_func.sdc
         627017  snowpack_trg_typical.lib      439222  snowpack_trg_shift.sdc
        2113621  snowpack_trg_fast.lib           3300  snowpack_trg_budgets.txt
          70273  snowpack_trg_pins.txt            843  snowpack_trg_lanes.txt
           2306  snowpack_trg_idle_ratio.log   248724  snowpack_trg_idle_power.log
         248740  snowpack_trg_workload_power.log 3773  snowpack_trg_sample_to_bank.log
            206  snowpack_trg_read_latency.log   3853  snowpack_trg_workload.log

The pin tables are those of release 1.1 (724 top pins, 333 partition
signal pins), and the lane check found each partition's sample pins facing
the top's ``smpN`` pins with the largest offset 0.000 um at all four.

What was not run, and what stays open
-------------------------------------

* Global routing of the top ends with 6 tracks of overflow on 6 gcell
  edges: five in the read channel just past the 120 um mouth blockage
  (x 1,200 to 1,208 um, y 987 to 1,049 um) and one at x 1,076 to 1,083 um,
  y 959 to 966 um, as in release 1.1. Every edge has free tracks under the
  router's reserve, and detailed routing ends with no violations
  (``top_global_route`` in ``signoff/pending``).
* 196 hold cells remain at the crossbar's capture registers (636 in release
  1.1), the share of the flow's hold margin that the port skew bound leaves
  to padding.
* The clock tree's idle power rose by 0.38 mW; its ungated part was not
  redesigned.
* The slew buffers fell by 47%, short of half; the classes that keep theirs
  are named above.
* The top's mutant verdict depends on one proof finishing within its CPU
  time limit, as above.
* The sign-off command's ``record`` check was not applicable in the
  ``make signoff`` runs, which wrote ``runs/signoff.csv``. The release runs
  compared their figures with it.
* ``faults``, ``frozen`` and ``rebuilt`` had nothing to judge.
* SRAM paths, bank power and the IR drop rest on the SRAM's typical-only
  view and the specification's 6 mW a bank, so they are estimates. The idle
  ratio and the class report leave out glitch power.
* The GDS has no metal fill, which is left to the chip.
