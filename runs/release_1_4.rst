Release 1.4: spare cells and a metal revision field
===================================================

Release 1.4 is commit ``137cf52``. It makes the base ready for metal-only
ECOs. Both levels carry spare cells, made at the start of global routing in
the gaps between placed cells and kept through every later step. Bits 3:0 of
``ID`` are a metal revision field of four tie cells, 1 in this base. ``make
eco`` applies a change list to a routed level as a flow variant of its own,
with its own sign-off configuration. The trials behind these choices are in
run record ``snowpack_trg_12_spares_eco``.

From a fresh clone of ``137cf52``, with the locked limits beside the clone,
``make signoff`` rebuilt both levels from the RTL to GDS and ran every step,
``make handoff`` collected the views, and ``signoff run --release`` judged
both levels against the release bars. Every step passed. An earlier run of
the same work, on commit ``ca65ff9``, failed only its idle ratio step: the
spares' open outputs have no parasitics, and the annotation floor counted
them. Commit ``137cf52`` counts the annotation over drivers that have a load,
and changes nothing else; the layouts of the two runs are identical.

Commands
--------

.. code-block:: sh

   git clone REPOSITORY release && cd release && git checkout 137cf52
   make signoff
   make handoff
   signoff run signoff/trg_channel.toml --release -j 8 --out build/release_trg_channel
   signoff run signoff/snowpack_trg.toml --release -j 8 --out build/release_snowpack_trg
   make picture LEVEL=snowpack_trg
   make eco-synth LEVEL=snowpack_trg ECO=revision_2
   make eco LEVEL=snowpack_trg ECO=revision_2
   signoff run signoff/snowpack_trg_revision_2.toml -j 8 --out build/signoff_revision_2
   signoff run signoff/snowpack_trg_revision_2.toml -j 8 --record --out build/signoff_revision_2r
   make eco LEVEL=snowpack_trg ECO=reroute_50

The runs used the machine's shell environment; the landing checks ran with
an empty ``HOME`` on a clean clone of the record's commit. ``make signoff``
took 50 minutes.

Steps of ``make signoff``
-------------------------

.. code-block:: text

   signoff: final-trg_channel+abstract-trg_channel passed in 33 s
   signoff: final-snowpack_trg+abstract-snowpack_trg passed in 98 s
   signoff: signoff-run-trg_channel passed in 511 s
   signoff: signoff-run-snowpack_trg passed in 1048 s
   signoff: scan-shift passed in 573 s
   signoff: scan-wires passed in 1 s
   signoff: four-state passed in 2 s
   signoff: floorplan-check-trg_channel passed in 4 s
   signoff: floorplan-check-snowpack_trg passed in 9 s
   signoff: spare-check passed in 6 s
   signoff: flat-timing passed in 14 s
   signoff: sram-pin-slew passed in 2 s
   signoff: idle-ratio passed in 230 s
   signoff: cell-classes passed in 9 s
   signoff: read-latency passed in 0 s
   signoff: sample-to-bank passed in 441 s
   16 passed, 0 failed

.. code-block:: text

   SIGNOFF PASS trg_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS snowpack_trg: 30 passed; not applicable: frozen, rebuilt, faults, record
   scan_shift: trace: snowpack_trg: 14265 registers on 11 chains, 14265 in the design besides 144 spare flops
   scan_shift: snowpack_trg: run exit 0 in 163 s, 9024 shift cycles in 3 passes
   scan_shift: PASS (trg_channel snowpack_trg)
   spare_check: PASS: 198 spares of 6936 placed cells (6738 logic), 2.85%, at least 1%
   spare_check: PASS: farthest logic cell _04069_ is 80.1 um from cluster c05, within 100 um
   spare_check: PASS: 842 spares of 29935 placed cells (29093 logic), 2.81%, at least 1%
   spare_check: PASS: farthest logic cell load_slew8970 is 161.4 um from cluster c11, within 200 um
   flat-timing: PASS in every mode and corner
   sram_pin_slew: worst data pin banks[0].u_bank.u_sram/din0[20] 0.372 ns rise, driven by rebuffer9763/X (sky130_fd_sc_hd__buf_1), limit 0.500 ns, margin 0.128 ns
   idle_ratio: idle: parasitics on 100.00% of 58989 nets (0 drivers of loads without, 0 in part, 1982 drivers of no load; floor 98%)
   idle_ratio: standard-cell power idle/workload 11.90% (limit 15%)
   read_latency: worst read latency 5 clocks on the final netlists (limit 6), in 0 s
   FIGURE sample_to_bank_clocks 9

Release bars
------------

.. code-block:: text

   SIGNOFF PASS trg_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS snowpack_trg: 31 passed; not applicable: frozen, rebuilt, faults

The release runs judged the same layouts again, with the lock, the goals
and the record check against ``runs/signoff.csv`` included. At the top,
both the ``make signoff`` run and the release run left mutants 18, 20, 27
and 32 over all modules, as in release 1.3, and 91, 103 and 107 in control
logic, where release 1.3 left 102 in place of 103; mutant 15 was killed.
Survivor 103 (``u_channel0.u_state.distance is never reset``) is new to the
top's draw and was not analyzed in this release. The bench is locked, so no
test was added for it.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spares
     - Share of placed cells
     - Farthest logic cell
     - Area
   * - ``trg_channel`` (each instance)
     - 18
     - 198
     - 2.85%
     - 80.1 um
     - 1,937 um2
   * - ``snowpack_trg``
     - 77 (5 without a flop)
     - 842
     - 2.81%
     - 161.4 um
     - 8,129 um2

Every cluster holds a tie cell, ``inv_2``, ``buf_8``, two ``nand2_2``, two
``nor2_2``, ``a21oi_2``, ``o21ai_2``, ``mux2_2`` and a ``sdfrtp_1``, except
five top clusters in the west strip, whose 14.78 um rows had no gap for the
flop. The 144 spare flops (72 at the top, 18 in each partition) are on no
chain, and the scan trace lists them by name. At the top, 22 clusters stand
in the spine, 5 above the partition stack by the register file, 6 below it,
6 in the west strip, 25 in the five row channels, 9 in the column gap and 4
in the east strip. The spare tables are in the hand-off.

The partition's cell classes equal release 1.3's but for its spares:
86,847 um2 of cells against 84,939 um2, 1,937 um2 of it spares. By the
sign-off command's measure it is 54.6% utilized, 53.4% without the spares
(53.5% in release 1.3), in the same 582.08 x 291.04 um outline. Its LEF
keeps every pin, shape and the pin order, and its Liberty views the same
pins and arcs; their values differ from release 1.3's by at most 0.26 ns at
ss, at one sample pin's setup and hold, and the area by the spares'.

Cost by class
-------------

``make cell-classes`` of release 1.3 and of this run, each with the
sign-off command's tt parasitics and the activity of its own idle ratio
runs. Area counts the standard cells without taps and fill; power is at tt
in mW.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells 1.3, 1.4
     - Area 1.3, 1.4 (um2)
     - Workload 1.3, 1.4
     - Idle 1.3, 1.4
   * - Clock gates
     - 113, 113
     - 2,250, 2,336
     - 0.419, 0.430
     - 0.244, 0.244
   * - Combinational logic
     - 12,111, 11,672
     - 88,571, 83,745
     - 0.879, 0.794
     - 0.011, 0.005
   * - Flip-flops, scan flops included
     - 6,461, 6,461
     - 183,103, 182,945
     - 9.181, 9.072
     - 1.776, 1.773
   * - Logic rebuilt by repair
     - 317, 1,365
     - 2,126, 8,000
     - 0.015, 0.075
     - 0.000, 0.003
   * - Repair: scan enable, test mode and scan ports
     - 675, 558
     - 3,955, 3,640
     - 0.000, 0.000
     - 0.000, 0.000
   * - Repair: all other nets
     - 5,060, 5,326
     - 27,879, 29,035
     - 2.002, 2.165
     - 0.436, 0.435
   * - Repair: SRAM write data
     - 994, 943
     - 5,418, 5,130
     - 2.544, 2.344
     - 0.000, 0.000
   * - Hold: record words at the capture registers
     - 26, 103
     - 98, 387
     - 0.002, 0.007
     - 0.000, 0.000
   * - Hold: all other ends
     - 57, 209
     - 277, 948
     - 0.015, 0.043
     - 0.000, 0.000
   * - Hold: scan paths
     - 629, 1,371
     - 2,445, 6,940
     - 0.017, 0.015
     - 0.000, 0.000
   * - Clock tree, ``clk_reg``
     - 63, 43
     - 822, 852
     - 0.183, 0.174
     - 0.182, 0.174
   * - Clock tree, ``clk_sample``
     - 1,082, 866
     - 11,482, 10,257
     - 6.391, 6.298
     - 3.621, 3.781
   * - Ties and antenna diodes
     - 584, 591
     - 1,535, 1,558
     - 0.000, 0.000
     - 0.000, 0.000
   * - Spare cells
     - 0, 842
     - 0, 8,129
     - 0.000, 0.000
     - 0.000, 0.000
   * - Total
     - 28,172, 30,463
     - 329,960, 343,904
     - 21.648, 21.418
     - 6.270, 6.415

The spares draw no power that the report shows at three decimals. The top
grew by 13,944 um2, of which 8,129 um2 are spares. The same RTL and flow
without the spare step gave 337,594 um2 (run record
``snowpack_trg_12_spares_eco``), so the rest follows from the new layout of
the top on the synthesis of the changed register file, most of it hold
cells on scan paths in the record FIFO, under a clock tree with 216 fewer
``clk_sample`` cells. The top's standard-cell power on the workload fell by
1.1% (21.65 to 21.42 mW) and rose by 2.3% in idle (6.27 to 6.42 mW); the
idle ratio of both levels is 11.90% (8.40 of 70.59 mW), against 11.67%.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``d75bdc3``)
     - Release 1.4 (``137cf52``)
   * - Partition setup slack, func, ss
     - +0.687 ns
     - +0.680 ns
   * - Top setup slack, func, ss
     - +0.515 ns
     - +1.590 ns
   * - Flat setup slack, func, ss
     - +0.514 ns
     - +0.691 ns
   * - Register clock's own worst setup slack, ss: top
     - +3.321 ns
     - +3.364 ns
   * - Hold slack at ff: partition, top, flat
     - +0.094, +0.121, +0.121 ns
     - +0.098, +0.098, +0.098 ns
   * - Setup slack, shift, ss: partition, top, flat
     - +14.15, +9.054, +9.054 ns
     - +14.10, +9.013, +9.013 ns
   * - Port-register skew at ss: partition; top ``clk_sample``, ``clk_reg``
     - 0.050; 0.226, 0.053 ns
     - 0.056; 0.286, 0.012 ns
   * - Static IR drop: partition, top
     - 0.0056%, 0.033%
     - 0.0056%, 0.033%
   * - Power on the workload, tt (sign-off command): partition, top
     - 11.28, 132.4 mW
     - 11.28, 132.2 mW
   * - Idle ratio
     - 11.67% (8.26 of 70.75 mW)
     - 11.90% (8.40 of 70.59 mW)
   * - Top's standard cells by class, tt: workload, idle
     - 21.65, 6.27 mW
     - 21.42, 6.42 mW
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
     - 7,095, 28,172, 56,552
     - 7,292, 30,463, 59,631
   * - Synthesized cells: partition, top
     - 5,692, 19,098
     - 5,692, 19,054
   * - Cell area: partition, top
     - 84,939, 329,960 um2
     - 86,847, 343,904 um2
   * - Spare cells: partition, top
     - none
     - 198, 842
   * - ``ID``
     - 0x54524731
     - 0x54524731 (metal revision 1)
   * - Longest ``clk_sample`` scan chain
     - 1,375
     - 1,375
   * - Scan chains' wire (``make scan-wires``)
     - 151,273 um
     - 160,141 um
   * - Global-route overflow: partition, top (after the stage's repairs)
     - 0, 9 tracks (12)
     - 0, 11 tracks (10)
   * - Slowest SRAM input at ss (limit 0.5 ns)
     - 0.387 ns
     - 0.372 ns
   * - Router violations, DRC, LVS, antennas
     - none
     - none

The register clock's own worst path runs from ``reg_addr[3]`` to
``reg_rdata[6]``, through the read mux that now takes the revision bits.

Partition boundary
------------------

The boundary lines of ``make flat-timing``, worst over the four instances.

.. code-block:: text

   func_ss configuration input worst outside delay 4.173 ns, budget 7.000 ns, margin 2.827 ns, at u_channel0/cfg_data[20]
   func_ss event output worst outside delay 2.762 ns, budget 8.500 ns, margin 5.738 ns, at u_channel1/evt_valid
   func_ss fraction output worst outside delay 3.300 ns, budget 8.500 ns, margin 5.200 ns, at u_channel0/frac[5]
   func_ss record output worst outside delay 1.501 ns, budget 8.500 ns, margin 6.999 ns, at u_channel3/rec_data[79]
   func_ss reset input worst outside delay 2.781 ns, budget 5.500 ns, margin 2.719 ns, at u_channel3/rst_sample_n
   func_ss run input worst outside delay 2.435 ns, budget 7.000 ns, margin 4.565 ns, at u_channel0/run
   func_ss samples input worst outside delay 5.558 ns, budget 6.000 ns, margin 0.442 ns, at u_channel0/smp_valid
   func_ss scan input worst outside delay 4.529 ns, budget 10.000 ns, margin 5.471 ns, at u_channel2/scan_in[0]
   func_ss scan output worst outside delay 0.877 ns, budget 10.000 ns, margin 9.123 ns, at u_channel2/scan_out[1]
   func_ss selection input worst outside delay 2.230 ns, budget 7.000 ns, margin 4.770 ns, at u_channel0/sel_lane[1]
   func_ff configuration input earliest outside delay 0.279 ns, hold budget 0.000 ns, margin 0.279 ns, at u_channel3/cfg_valid
   func_ff event output earliest outside delay 0.126 ns, hold budget 0.000 ns, margin 0.126 ns, at u_channel1/evt_mask[13]
   func_ff fraction output earliest outside delay 0.248 ns, hold budget 0.000 ns, margin 0.248 ns, at u_channel2/frac[0]
   func_ff record output earliest outside delay 0.143 ns, hold budget 0.000 ns, margin 0.143 ns, at u_channel0/rec_data[115]
   func_ff reset input earliest outside delay 0.528 ns, hold budget 0.000 ns, margin 0.528 ns, at u_channel0/rst_sample_n
   func_ff run input earliest outside delay 0.341 ns, hold budget 0.000 ns, margin 0.341 ns, at u_channel2/run
   func_ff samples input earliest outside delay 0.050 ns, hold budget -0.300 ns, margin 0.350 ns, at u_channel2/smp_data[113]
   func_ff scan input earliest outside delay 0.220 ns, hold budget 0.000 ns, margin 0.220 ns, at u_channel0/scan_in[1]
   func_ff scan output earliest outside delay 0.056 ns, hold budget 0.000 ns, margin 0.056 ns, at u_channel0/scan_out[0]
   func_ff selection input earliest outside delay 0.279 ns, hold budget 0.000 ns, margin 0.279 ns, at u_channel1/sel_valid
   shift_ss scan input worst outside delay 12.529 ns, budget 14.000 ns, margin 1.471 ns, at u_channel2/scan_in[0]
   shift_ss scan output worst outside delay 0.877 ns, budget 14.000 ns, margin 13.123 ns, at u_channel2/scan_out[1]
   shift_ff scan input earliest outside delay 0.220 ns, hold budget 0.000 ns, margin 0.220 ns, at u_channel0/scan_in[1]
   shift_ff scan output earliest outside delay 0.056 ns, hold budget 0.000 ns, margin 0.056 ns, at u_channel0/scan_out[0]

Every interface keeps a positive margin against its budget in both modes at
ss and ff. Against release 1.3 the scan output's hold margin at ff fell from
0.155 to 0.056 ns, the record word's from 0.159 to 0.143 ns and the event
mask's from 0.148 to 0.126 ns, while the scan input's setup margin in
``shift`` rose from 1.002 to 1.471 ns.

ECO trial
---------

``eco/revision_2`` sets the metal revision to 2 on a copy of this release's
top, with the RTL's revision and the bench's expected ``ID`` patched in a
copy of the sources alone. The release itself keeps revision 1.

.. code-block:: text

   eco: line 3: _08731_ moved to u_register_file.u_metal_revision.bits\[0\].u_tie/LO
   eco: line 4: _08761_ moved to u_register_file.u_metal_revision.bits\[1\].u_tie/HI
   eco: 4 nets with changed pins, 0 to reroute, 2 wires removed (3.0 s)
   eco: detailed route done with 0 violations (4.3 s)
   eco: net _08731_, 2.5 um, pins _21322_/B2 u_register_file.u_metal_revision.bits\[0\].u_tie/LO
   eco: net _08761_, 3.2 um, pins _21348_/A2 u_register_file.u_metal_revision.bits\[1\].u_tie/HI
   eco: change at slow, setup +0.000 ns, hold +0.000 ns
   eco: change at fast, setup +0.000 ns, hold +0.000 ns
   eco: done in 4.6 s

The layout session took 4.6 s, and ``make eco-synth`` with ``make eco`` (the
patched copy's synthesis, the report, GDS merge, netlist and views) 38 s.
``eco/reroute_50`` removed and routed again the wires of 50 register file
nets in 4.1 s (3.9 s to the end of detailed routing, no violations, slack
unchanged), 33 s for ``make eco``.

The sign-off run of ``signoff/snowpack_trg_revision_2.toml`` took 17.6
minutes:

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  slack        45 of 45 items passed
   PASS  bench        16 of 16 items passed
   PASS  levels       1 of 1 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for snowpack_trg_revision_2: run once with --record, and commit it
   SIGNOFF FAIL snowpack_trg_revision_2 (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults

.. list-table::
   :header-rows: 1

   * - ``frozen`` figure
     - Value
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - Nets rerouted
     - 2
   * - Base layers, pins, pin order, outline, ports, clock tree, met5, via4
     - 0 changes each

Equivalence proved the ECO'd netlist equal to the patched RTL's synthesis,
the bench passed with ``ID`` at 0x54524732, and timing (setup +1.590 ns at
ss, hold +0.098 ns at ff), routing, antennas, DRC and LVS passed as on the
base. Every check of the level passed; the run failed only its record
check, because ``runs/signoff.csv`` had no row for the ECO's configuration.
A second run with ``--record`` wrote the configuration's figures into
``runs/signoff.csv`` and ended with ``SIGNOFF PASS snowpack_trg_revision_2:
31 passed; not applicable: rebuilt, faults, record`` in 14.2 minutes, with
the same frozen figures.

Hand-off
--------

.. code-block:: text

       11241736  trg_channel.gds
         145497  trg_channel.lef
        1086226  trg_channel.v
           2363  trg_channel_budgets.txt
        1014470  trg_channel_fast.lib
        9800550  trg_channel_fast.spef
         151406  trg_channel_func.sdc
          31011  trg_channel_pins.txt
            266  trg_channel_scan_chains.csv
         151547  trg_channel_shift.sdc
         846284  trg_channel_slow.lib
        9946542  trg_channel_slow.spef
          12406  trg_channel_spares.csv
         966657  trg_channel_typical.lib
        9871769  trg_channel_typical.spef
       92762164  snowpack_trg.gds
         338239  snowpack_trg.lef
        4956526  snowpack_trg.v
           3300  snowpack_trg_budgets.txt
        2164426  snowpack_trg_fast.lib
       53123684  snowpack_trg_fast.spef
         414746  snowpack_trg_func.sdc
         248323  snowpack_trg_idle_power.log
           2374  snowpack_trg_idle_ratio.log
            843  snowpack_trg_lanes.txt
          70273  snowpack_trg_pins.txt
            206  snowpack_trg_read_latency.log
           3773  snowpack_trg_sample_to_bank.log
           1433  snowpack_trg_scan_chains.csv
         415172  snowpack_trg_shift.sdc
        1814987  snowpack_trg_slow.lib
       54541425  snowpack_trg_slow.spef
          53948  snowpack_trg_spares.csv
         673443  snowpack_trg_typical.lib
       53749028  snowpack_trg_typical.spef
           3858  snowpack_trg_workload.log
         248343  snowpack_trg_workload_power.log

Not met and not run
-------------------

* The top's global route ends with 11 tracks of overflow, above release
  1.3's 9, around the read channel's west mouth; after the stage's repairs
  it has 10 (12 in release 1.3). The same RTL and flow without the spare
  step gave 13. It stays listed as ``top_global_route`` in
  ``signoff/pending``. Detailed routing is clean.
* The top's cell area grew by 5,815 um2 beyond its spares' own 8,129 um2,
  where this release asked for about the spares' area alone. It is listed as
  ``top_cell_area`` in ``signoff/pending``.
* The top's standard-cell power on the workload fell by 1.1%, just outside
  the 1% band that was asked.
* No ECO used a spare cell, and a partition ECO does not reach the top.
* Mutant survivor 103 at the top was not analyzed.
* No scan test patterns were generated and no fault coverage was measured.
