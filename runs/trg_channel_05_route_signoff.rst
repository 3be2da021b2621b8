Channel partition: detailed route, GDS and sign-off
===================================================

This run took ``trg_channel`` from global routing through detailed routing,
fill cells and the final stage to its GDS, final netlist and abstract views,
and then ran the sign-off groups timing, layout, decks and logic on it. It
decided whether the partition's final views can go to the top.

Run
---

The flow is the one of the earlier records, with the spine input budget at
7.0 ns, as the specification gives it in section "Port budgets". The whole
flow from synthesis to GDS took 26 s on 4 threads, and detailed routing 1 s of
that. You repeat the run with these targets:

::

    make final-trg_channel
    make timing-trg_channel TIMING_STAGE=6_final
    make abstract-trg_channel
    make equivalence-trg_channel
    make picture-trg_channel PICTURE=$PWD/runs/trg_channel_routed.png
    signoff run signoff/trg_channel.toml --only timing,layout,decks,logic \
        --out build/signoff_trg_channel_try2

Antennas are repaired after global routing with a margin of 30% below the
kit's ratios, in place of the stock repair up to the ratio itself. That pass
found 3 nets. The repair after detailed routing, which works to the ratio,
then found 61 nets over it, repaired them with 63 metal bridges and 3 diodes
and routed again. The router's check and the antenna check then found
nothing. Fill cells are placed, but no metal fill is drawn, because the kit's
fill rules also fill met5, which the top keeps for the straps that cross the
partition.

The stream writes each port's shape on the pin datatype alone, so the final
stage copies the top cell's 442 pin shapes to the drawing datatype, and the
top's wires meet metal at every pin:

::

    antennas: repair with a ratio margin of 30%
    antennas: 0 violations left after global route
    gds_pins: 108 shapes from 71/16 to 71/20
    gds_pins: 334 shapes from 70/16 to 70/20

The final DEF, GDS and netlist are in ``build/trg_channel/final``. The
abstract views of the final database (``trg_channel.lef`` and one Liberty
file for each of slow, typical and fast) replace the early ones in
``build/trg_channel/abstract``. Each corner was written in a session of its
own from extracted parasitics, and from the constraints without
``set_driving_cell``. ``trg_channel_routed.png`` shows the routed layout
without the grid and the fill cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Die and core
     - 505.92 x 252.96 um, with 123310 um2 of core
   * - Placed cells, without fill and taps
     - 6454 cells, 82158 um2
   * - Utilization, cells and taps over the core
     - 68.3%
   * - Signal wire
     - 265.9 mm (met1 97.1, met2 83.6, met3 68.8, met4 16.4), 61606 vias
   * - Router violations, DRC markers, antenna violations
     - 0, 0, 0
   * - Clock latency at ss, skew, largest slew at typical
     - 1.443 ns, 40 ps, 101 ps
   * - Power in the workload, static drop
     - 11.6 mW, 0.14 mV (0.01%)

Timing is sign-off's, on its own extraction, in ns.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, ss
     - Hold, ss
     - Hold, ff
     - Total negative slack
   * - func
     - +0.656
     - +0.363
     - +0.099
     - 0
   * - shift
     - +15.322
     - +0.455
     - +0.099
     - 0

The worst setup path runs from ``scan_in[1]`` with its 10 ns budget to the
first flop of its chain (``u_interpolator.g_step[2].valid``), and the worst
hold at ff is on the sample input registers (``input_samples[29]``), at the
repair's margin of 0.1 ns. The flow's own timing of the final database gave
+0.649 for setup at ss, +0.394 for hold at ss and +0.106 at ff. The final
netlist was proved equal to the RTL with ``test_mode`` at 0 and at 1, and
``make checks`` passed on the final database in func, shift and flow.

Faults and fixes
----------------

The first sign-off runs failed on three faults.

The scan enable tree's buffers had the names of the nets that they drive
(``scan_en_tree1_0_0`` for both). In the netlist that sign-off writes from
the DEF, a wire and an instance then share one name, which Verilog does not
allow. The logic checks could not read that netlist, and the tree's nets got
no parasitics. The stitch script now appends ``_buffer`` to each buffer's
name. The top uses the same script.

::

    error run: yosys exited with 1: .../layout/final.v:23363: ERROR: Cannot add
      cell `\scan_en_tree1_0_0' because a signal with the same name was already created
    fail ss_100C_1v60: 94 of 6691 loaded nets have no or partial parasitics
      (unrouted or open?): scan_en_tree1_0_0, scan_en_tree1_0_1, ...

The port budgets of the sign-off configuration held in mode ``func`` alone,
so the constraints check found no budget for any port in ``shift``. The
specification keeps every data port's budget in ``shift``, so both entries
now hold in every mode. The constraints were already right.

::

    fail input_delay/shift: cfg_addr[0], cfg_addr[1], cfg_addr[2] and 40 more:
      no [[timing.port]] gives input_ns (the SDC has [0, 7] ns ...)

The partition's power is that of the top's bench, which contains the banks,
and the bench did not build without an entry for the bank macro. The sign-off
configuration now names it.

::

    error run: the bench does not build: %Error-MODMISSING: rtl/common/bank_ram.v:71:5:
      Cannot find file containing module: 'sky130_sram_2kbyte_1rw1r_32x512_8'

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - equiv, rtl, structure, crossings
     - error, the netlist can't be read
     - pass
   * - parasitics
     - fail, 94 nets at each corner
     - pass
   * - sdc
     - fail, 4 items in ``shift``
     - pass
   * - power, ir
     - error, the bench does not build
     - pass
   * - slack, clocks, electrical, constrained, exceptions, corners
     - pass
     - pass
   * - placement, grid, antenna, routing, drc, lvs
     - pass
     - pass

The netlist and parasitics faults were found on a stand-in design file
without a bench, made before the partition's own design file existed, and
the run on that file passed every other check of the four groups, power and
drop aside. The run with the partition's design file then failed only power
and drop, and ``build/signoff_trg_channel_try2`` passed all 21 checks that
ran.

Not checked
-----------

The function group (bench, gate simulation, coverage, mutants) was not run,
so the sign-off is partial, and the levels check at the top still needs a
whole run of the partition. Metal density was not checked, since the
partition has no metal fill. The logic checks compared the netlist with
``scan_en`` and ``test_mode`` at 0 only, and neither the shift path nor the
scan outputs were compared, though the flow's own equivalence proof also
holds ``test_mode`` at 1. Static drop was computed with ideal supplies at the
met4 pins, so the top's share of the drop limit is still to be checked.
