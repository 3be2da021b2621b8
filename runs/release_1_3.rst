Release 1.3: balanced scan chains
=================================

Release 1.3 is commit ``d75bdc3``. The RTL, the bench and the partition are
those of release 1.2, and the partition's layout and views came out
identical (its GDS apart from the dates in its header records). The top
differs in its scan chains (run record ``snowpack_trg_11_scan_balance``):
each partition chain runs on at the top through about 400 of the top's
``clk_sample`` registers nearest the partition's scan pins, and chains 8 and
9 keep the rest, on the same eleven ports. The stitch writes a table of each
level's chains, which the final stage and the hand-off carry. ``make
scan-shift`` traces every chain against that table and shifts only as deep as
the longest chain needs, the floorplan check holds every ``clk_sample`` chain
to 1,400 registers, and ``make signoff`` has a new step, ``scan-wires``,
that reports the chains' routed length.

From a fresh clone of ``d75bdc3``, with the locked limits beside the clone,
``make signoff`` rebuilt both levels from the RTL to GDS and ran every step,
``make handoff`` collected the views, and ``signoff run --release`` judged
both levels against the release bars. Every step passed.

Commands
--------

.. code-block:: sh

   git clone REPOSITORY release && cd release && git checkout d75bdc3
   make signoff
   make handoff
   signoff run signoff/trg_channel.toml --release -j 8 --out build/release_trg_channel
   signoff run signoff/snowpack_trg.toml --release -j 8 --out build/release_snowpack_trg
   make picture LEVEL=snowpack_trg

The runs used the machine's shell environment, not an empty one as in
release 1.2; the landing checks ran with an empty ``HOME`` on a clean clone
of the record's commit. ``make signoff`` took 53 minutes (62 in release
1.2), with the scan shift step at 552 s instead of 1,363 s.

Steps of ``make signoff``
-------------------------

.. code-block:: text

   signoff: final-trg_channel+abstract-trg_channel passed in 36 s
   signoff: final-snowpack_trg+abstract-snowpack_trg passed in 97 s
   signoff: signoff-run-trg_channel passed in 514 s
   signoff: signoff-run-snowpack_trg passed in 1214 s
   signoff: scan-shift passed in 552 s
   signoff: scan-wires passed in 1 s
   signoff: four-state passed in 1 s
   signoff: floorplan-check-trg_channel passed in 4 s
   signoff: floorplan-check-snowpack_trg passed in 9 s
   signoff: flat-timing passed in 11 s
   signoff: sram-pin-slew passed in 1 s
   signoff: idle-ratio passed in 209 s
   signoff: cell-classes passed in 12 s
   signoff: read-latency passed in 0 s
   signoff: sample-to-bank passed in 436 s
   15 passed, 0 failed

.. code-block:: text

   SIGNOFF PASS trg_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS snowpack_trg: 30 passed; not applicable: frozen, rebuilt, faults, record
   scan_shift: trace: snowpack_trg: 14265 registers on 11 chains, 14265 in the design
   scan_shift: snowpack_trg: run exit 0 in 156 s, 9024 shift cycles in 3 passes
   scan_shift: PASS (trg_channel snowpack_trg)
   scan_wires: total: 11 chains, 6480 hops, 6461 flops, scan-only 3742.9 um routed in 3 hops, shared 136732.7 um Manhattan in 6461 hops, links 10797.4 um in 16 hops, sum 151273.1 um
   flat-timing: PASS in every mode and corner
   sram_pin_slew: worst data pin banks[3].u_bank.u_sram/addr0[8] 0.387 ns rise, driven by rebuffer9599/X (sky130_fd_sc_hd__buf_2), limit 0.500 ns, margin 0.113 ns
   idle_ratio: standard-cell power idle/workload 11.67% (limit 15%)
   cell_classes: 0 of 113 clock gates enabled for more than half the idle window
   read_latency: worst read latency 5 clocks on the final netlists (limit 6), in 0 s
   FIGURE sample_to_bank_clocks 9

Release bars
------------

.. code-block:: text

   SIGNOFF PASS trg_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS snowpack_trg: 31 passed; not applicable: frozen, rebuilt, faults

The release runs judged the same layouts again, with the lock, the goals
and the record check against ``runs/signoff.csv`` included. In the top's
release run the mutant draw had the survivors of ``make signoff`` (18, 20, 27 and 32;
91, 102 and 107 in control logic), and found nothing that the ``make
signoff`` runs had not.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Release 1.2
     - Release 1.3: partition chain, top registers
     - Length
   * - 0, 2, 4, 6
     - ``clk_sample``
     - 976
     - ``u_channelc`` chain 0 (976), 399
     - 1,375
   * - 1, 3, 5, 7
     - ``clk_sample``
     - 975
     - ``u_channelc`` chain 1 (975), 400
     - 1,375
   * - 8, 9
     - ``clk_sample``
     - 2,969
     - 1,371
     - 1,371
   * - 10
     - ``clk_reg``
     - 523
     - 523
     - 523
   * - Shift cycles per pattern
     - 
     - 2,969
     - 
     - 1,375
   * - Load time per pattern at 20 MHz
     - 
     - 148.45 us
     - 
     - 68.75 us

The scan shift check traced the 14,265 registers of the flattened design
(6,461 in the top and 1,951 in each partition), each on exactly one chain,
and every chain's split, length and end registers equalled the table's. Its
top run shifted 1,472 cycles deep (3,008 cycles a pass) in 156 s, against
8,192 (16,448) and 947 s in release 1.2. The chains' wire fell from 153,791
to 151,273 um (``make scan-wires``), and the links from the partitions'
``scan_out`` pins from 12,082 um to 535 um.

Mutants
-------

The top's mutant check passed in ``make signoff`` with 26 of 30 over all
modules and 17 of 20 in control logic, with the survivors 18, 20, 27 and 32
of release 1.2, all among those that no legal input can reach (run record
``bench_05_top_mutant_verdict``). Mutant 15 was killed in this run. The
partition passed with 27 of 30 and 18 of 20. The top's verdict still rests
on the proof of mutant 15 finishing in its CPU time limit whenever the draw
does not kill it, which a slower machine can miss.

Cost by class
-------------

``make cell-classes`` of release 1.2 and of this run, each with the sign-off
command's tt parasitics and the activity of its own idle ratio runs. Area
counts the standard cells without taps and fill; power is at tt in mW.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells 1.2, 1.3
     - Area 1.2, 1.3 (um2)
     - Workload 1.2, 1.3
     - Idle 1.2, 1.3
   * - Flip-flops, scan flops included
     - 6,461, 6,461
     - 183,126, 183,103
     - 9.173, 9.181
     - 1.772, 1.776
   * - Clock gates
     - 113, 113
     - 2,285, 2,250
     - 0.419, 0.419
     - 0.244, 0.244
   * - Combinational logic
     - 12,359, 12,111
     - 91,079, 88,571
     - 0.868, 0.879
     - 0.009, 0.011
   * - Logic rebuilt by repair
     - 0, 317
     - 0, 2,126
     - 0, 0.015
     - 0, 0.000
   * - Repair: scan enable, test mode and scan ports
     - 666, 675
     - 3,841, 3,955
     - 0.042, 0.000
     - 0, 0
   * - Repair: SRAM write data
     - 1,017, 994
     - 5,449, 5,418
     - 2.558, 2.544
     - 0, 0
   * - Repair: all other nets
     - 5,596, 5,060
     - 30,367, 27,879
     - 2.070, 2.002
     - 0.437, 0.436
   * - Hold: record words at the capture registers
     - 196, 26
     - 926, 98
     - 0.128, 0.002
     - 0, 0
   * - Hold: scan paths
     - 955, 629
     - 4,021, 2,445
     - 0.010, 0.017
     - 0, 0
   * - Hold: all other ends
     - 125, 57
     - 594, 277
     - 0.027, 0.015
     - 0, 0
   * - Clock tree, ``clk_sample``
     - 833, 1,082
     - 9,867, 11,482
     - 6.261, 6.391
     - 3.745, 3.621
   * - Clock tree, ``clk_reg``
     - 45, 63
     - 843, 822
     - 0.181, 0.183
     - 0.181, 0.182
   * - Ties and antenna diodes
     - 549, 584
     - 1,447, 1,535
     - 0, 0
     - 0, 0
   * - Total
     - 28,915, 28,172
     - 333,845, 329,960
     - 21.739, 21.648
     - 6.388, 6.270

The top's cell area fell by 1.2% and its standard-cell power on the workload
by 0.4%, both within the 1% asked of this release. The stitch changes only
the scan data nets, so every difference comes from the layout steps after
it. Hold cells fell from 1,276 to 712, most on scan paths in the record FIFO
and at the crossbar's capture registers. The ``clk_sample`` tree has 249
more cells for the same sinks and skew bound, with 0.13 mW more on the
workload and 0.12 mW less in idle. Whole, the standard cells of both levels
take 70.75 mW on the workload and 8.26 mW idle, an idle ratio of 11.67%.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``a4a9337``)
     - Release 1.3 (``d75bdc3``)
   * - Partition setup slack, func, ss
     - +0.687 ns
     - +0.687 ns
   * - Top setup slack, func, ss
     - +0.537 ns
     - +0.515 ns
   * - Flat setup slack, func, ss
     - +0.537 ns
     - +0.514 ns
   * - Register clock's own worst setup slack, ss: top, flat
     - +2.990, +2.99 ns
     - +3.321, +3.318 ns
   * - Hold slack at ff: partition, top, flat
     - +0.094, +0.136, +0.119 ns
     - +0.094, +0.121, +0.121 ns
   * - Setup slack, shift, ss: partition, top, flat
     - +14.15, +9.085, +9.085 ns
     - +14.15, +9.054, +9.054 ns
   * - Port-register skew at ss: partition; top ``clk_sample``, ``clk_reg``
     - 0.050; 0.318, 0.015 ns
     - 0.050; 0.226, 0.053 ns
   * - Static IR drop: partition, top
     - 0.0056%, 0.033%
     - 0.0056%, 0.033%
   * - Power on the workload, tt (sign-off command): partition, top
     - 11.28, 132.5 mW
     - 11.28, 132.4 mW
   * - Idle ratio
     - 11.84% (8.38 of 70.76 mW)
     - 11.67% (8.26 of 70.75 mW)
   * - Top's standard cells by class, tt: workload, idle
     - 21.74, 6.39 mW
     - 21.65, 6.27 mW
   * - Read latency, recorded rate
     - 5 clocks, 640 MS/s
     - 5 clocks, 640 MS/s
   * - Sample-to-bank latency
     - 9 clocks, every bank, map and decimation, RTL and netlists
     - the same
   * - Mutants, all and control: partition; top
     - 27 of 30, 18 of 20; 26 of 30, 17 of 20
     - the same
   * - Coverage, lines and branches: partition; top
     - 100%, 99.2%; 100%, 98.1%
     - the same
   * - Placed cells: partition, top, all
     - 7,095, 28,915, 57,295
     - 7,095, 28,172, 56,552
   * - Synthesized cells: partition, top
     - 5,692, 19,098
     - the same
   * - Cell area: partition, top
     - 84,939, 333,845 um2
     - 84,939, 329,960 um2
   * - Longest ``clk_sample`` scan chain
     - 2,969
     - 1,375
   * - Global-route overflow: partition, top
     - 0, 6 tracks
     - 0, 9 tracks
   * - Slowest SRAM input at ss (limit 0.5 ns)
     - 0.365 ns
     - 0.387 ns
   * - Router violations, DRC, LVS, antennas
     - none
     - none

Partition boundary
------------------

The boundary lines of ``make flat-timing``, worst over the four instances.

.. code-block:: text

   func_ss configuration input worst outside delay 4.089 ns, budget 7.000 ns, margin 2.911 ns, at u_channel0/cfg_data[15]
   func_ss event output worst outside delay 2.298 ns, budget 8.500 ns, margin 6.202 ns, at u_channel0/evt_valid
   func_ss fraction output worst outside delay 3.403 ns, budget 8.500 ns, margin 5.097 ns, at u_channel0/frac[4]
   func_ss record output worst outside delay 1.338 ns, budget 8.500 ns, margin 7.162 ns, at u_channel3/rec_data[85]
   func_ss reset input worst outside delay 3.770 ns, budget 5.500 ns, margin 1.730 ns, at u_channel3/rst_sample_n
   func_ss run input worst outside delay 1.905 ns, budget 7.000 ns, margin 5.095 ns, at u_channel0/run
   func_ss samples input worst outside delay 5.527 ns, budget 6.000 ns, margin 0.473 ns, at u_channel3/smp_valid
   func_ss scan input worst outside delay 4.998 ns, budget 10.000 ns, margin 5.002 ns, at u_channel3/scan_in[0]
   func_ss scan output worst outside delay 0.736 ns, budget 10.000 ns, margin 9.264 ns, at u_channel1/scan_out[0]
   func_ss selection input worst outside delay 1.930 ns, budget 7.000 ns, margin 5.070 ns, at u_channel0/sel_lane[1]
   func_ff configuration input earliest outside delay 0.257 ns, hold budget 0.000 ns, margin 0.257 ns, at u_channel3/cfg_data[1]
   func_ff event output earliest outside delay 0.148 ns, hold budget 0.000 ns, margin 0.148 ns, at u_channel1/evt_mask[9]
   func_ff fraction output earliest outside delay 0.242 ns, hold budget 0.000 ns, margin 0.242 ns, at u_channel2/frac[2]
   func_ff record output earliest outside delay 0.159 ns, hold budget 0.000 ns, margin 0.159 ns, at u_channel1/rec_data[119]
   func_ff reset input earliest outside delay 0.966 ns, hold budget 0.000 ns, margin 0.966 ns, at u_channel0/rst_sample_n
   func_ff run input earliest outside delay 0.348 ns, hold budget 0.000 ns, margin 0.348 ns, at u_channel2/run
   func_ff samples input earliest outside delay 0.057 ns, hold budget -0.300 ns, margin 0.357 ns, at u_channel2/smp_data[82]
   func_ff scan input earliest outside delay 0.195 ns, hold budget 0.000 ns, margin 0.195 ns, at u_channel0/scan_in[1]
   func_ff scan output earliest outside delay 0.155 ns, hold budget 0.000 ns, margin 0.155 ns, at u_channel3/scan_out[0]
   func_ff selection input earliest outside delay 0.256 ns, hold budget 0.000 ns, margin 0.256 ns, at u_channel1/sel_valid
   shift_ss scan input worst outside delay 12.998 ns, budget 14.000 ns, margin 1.002 ns, at u_channel3/scan_in[0]
   shift_ss scan output worst outside delay 0.736 ns, budget 14.000 ns, margin 13.264 ns, at u_channel1/scan_out[0]
   shift_ff scan input earliest outside delay 0.195 ns, hold budget 0.000 ns, margin 0.195 ns, at u_channel0/scan_in[1]
   shift_ff scan output earliest outside delay 0.155 ns, hold budget 0.000 ns, margin 0.155 ns, at u_channel3/scan_out[0]

Every interface keeps a positive margin against its budget in both modes at
ss and ff. Against release 1.2, the scan input's margin in ``shift`` at ss
rose from 0.821 to 1.002 ns, the scan output's hold margin at ff fell from
0.262 to 0.155 ns, since a top register now captures beside the pin, and the
record word's hold margin rose from 0.111 to 0.159 ns.

Hand-off
--------

.. code-block:: text

       11122990  trg_channel.gds
         144738  trg_channel.lef
        1067439  trg_channel.v
           2363  trg_channel_budgets.txt
        1013611  trg_channel_fast.lib
        9683447  trg_channel_fast.spef
         151406  trg_channel_func.sdc
          31011  trg_channel_pins.txt
            266  trg_channel_scan_chains.csv
         151547  trg_channel_shift.sdc
         846621  trg_channel_slow.lib
        9831038  trg_channel_slow.spef
         964542  trg_channel_typical.lib
        9752801  trg_channel_typical.spef
       91001106  snowpack_trg.gds
         338479  snowpack_trg.lef
        4763246  snowpack_trg.v
           3300  snowpack_trg_budgets.txt
        2118083  snowpack_trg_fast.lib
       51079129  snowpack_trg_fast.spef
         437514  snowpack_trg_func.sdc
         248373  snowpack_trg_idle_power.log
           2306  snowpack_trg_idle_ratio.log
            843  snowpack_trg_lanes.txt
          70273  snowpack_trg_pins.txt
            206  snowpack_trg_read_latency.log
           3773  snowpack_trg_sample_to_bank.log
           1446  snowpack_trg_scan_chains.csv
         437940  snowpack_trg_shift.sdc
        1806135  snowpack_trg_slow.lib
       52400400  snowpack_trg_slow.spef
         645072  snowpack_trg_typical.lib
       51658633  snowpack_trg_typical.spef
           3853  snowpack_trg_workload.log
         248325  snowpack_trg_workload_power.log

Not met and not run
-------------------

* The top's global route ends with 9 tracks of overflow on 8 edges, above
  release 1.2's 6, at the same places in the read channel between bank rows
  1 and 2. Deeper mouth blockages gave 11 and 20 tracks and a half-density
  band stopped detailed placement (run record
  ``snowpack_trg_11_scan_balance``). It stays listed as ``top_global_route``
  in ``signoff/pending``. Detailed routing is clean.
* No scan test patterns were generated and no fault coverage was measured.
  The chains were shifted, not used to test faults.
* The landing checks failed on the release commit itself: the check of the
  top's placed layout traced only chains 8 to 10 and counted the 3,196
  registers that now follow the partitions' chains as on no chain. Commit
  ``76c9c1e`` makes that trace follow a chain through a partition and on
  through the top's registers. It changes no layout and no step of ``make
  signoff``, so this record's figures stand for it too.
