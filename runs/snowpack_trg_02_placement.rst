Top level: floorplan and placement
==================================

This run took the synthesized top through the floorplan of run record
``snowpack_trg_01_floorplan``, the power grid, the scan swap, global placement
with the scan stitch, repair and detailed placement. It decided whether the
floorplan goes on to the clock tree.

Run
---

``make place LEVEL=snowpack_trg`` on the RTL of this day (20,497 cells, 6,459
registers, 106 clock gates) against the partition's early views in
``build/trg_channel/abstract``. The floorplan hook places the four partitions
and the eight banks by instance name, then every pin, so the flow's own pin
placement is skipped. The tap cells cut the rows under each macro's 5 um halo.
The grid has met1 rails, met4 straps in the top's rows and met5 straps of
3.2 um at a pitch of 27.2 um that cross the partitions and banks and join
their met4 pins. Placement is timing and routability driven at a density of
0.55. The steps after synthesis took 26 s on 4 threads.

::

    floorplan: west strip 19.78 um, spine 419.60 um, column gap 60.26 um, east strip 40.02 um
    floorplan: partition stack 1126.08 um tall with 38.08 um channels, 429.76 um below and 435.20 um above it
    floorplan: bank row top at 470.00, 42.58 um channel below
    floorplan: bank row top at 966.80, 80.26 um channel below
    floorplan: bank row top at 1463.60, 80.26 um channel below
    floorplan: bank row top at 1960.40, 80.26 um channel below
    floorplan: 41.52 um channel above the banks
    scan swap: 6459 flops swapped, 6569 loads on scan_en
    scan stitch: chain 8 has 2968 flops, ends on u_write_crossbar.capture\[3\].word\[6\]$_DFF_P_
    scan stitch: chain 9 has 2968 flops, ends on u_record_fifo.entries\[3\].u_entry.dropped_out\[0\]$_DFF_P_
    scan stitch: chain 10 has 523 flops, ends on u_register_file.levels_setting\[90\]$_DFFE_PP0P_

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell area (um2)
     - Utilization of the core
   * - Floorplan, scan swap and taps
     - 309,803
     - 64.5%
   * - Global placement, stitch, scan enable tree
     - 405,761
     - 66.5%
   * - Repair and detailed placement
     - 411,238
     - 66.6%

Cell area counts the standard cells and the 25,612 tap cells. Utilization
counts them with the macros (2,788,226 um2) over the core of 4,801,951 um2.
The rows, 1,877,683 um2 of the core, are 21.9% full. Most of the growth in
global placement is its timing-driven repair, which inserted 12,120 buffers,
largely for the 0.5 ns slew limit (run record ``snowpack_trg_01_floorplan``).

Timing
------

Timing is at ss with OCV derates and uncertainty, ideal clocks, wires
estimated from placement, and hold at ss and ff.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, ss (ns)
     - Hold, ss (ns)
     - Hold, ff (ns)
   * - func
     - +0.37
     - +0.27
     - +0.05
   * - shift
     - +8.26
     - +0.30
     - +0.05
   * - flow
     - +0.37
     - +0.27
     - +0.05

.. list-table::
   :header-rows: 1

   * - Path (func, ss)
     - Slack (ns)
   * - ``u_record_fifo.head[3]`` to ``u_record_fifo.head_windows[10]``
     - +0.37
   * - ``u_sequencer.holdoff_lanes[9]``
     - +0.49
   * - ``u_sequencer.count_left[15]`` (the B count loop)
     - +0.58
   * - ``banks[7].u_bank.u_sram`` (falling edge) to ``banks[7].u_bank.read_data[25]``
     - +2.46
   * - ``u_register_file.reg_rdata[5]`` (``clk_reg``)
     - +4.69
   * - Crossings, ``u_sample_control.cfg_data[29]`` (12.5 ns bound)
     - +8.26

The worst path spends 6.0 ns in a ripple of eight ``fa_2`` full adders (the
window of the oldest record, ``q - PRE - p``), and synthesis can shorten it.
In shift the crossings' bound of 12.5 ns is the tightest. The read capture
path of bank 7 carries 2.4 ns of wire, because the placer put its capture
register away from the bank's read pins. Thirty-six pins exceed the 0.5 ns
slew limit at ss, by 0.19 ns at most, which repair after the tree is left to
fix.

Congestion
----------

Global routing after placement leaves 414 tracks of overflow (0.5% of the
die over capacity, 125% at worst) at the spine's end of the read channel.
Pictures of this run:

* ``snowpack_trg_placed.png``, the placement (reduced copy);
* ``snowpack_trg_placed_congestion.png``, the overflowing gcells over the
  macros.

.. image:: snowpack_trg_placed.png

The logic is placed in the spine's upper two thirds, in the register file's
room above the stack and in the row channels. The room below the stack and the
channel below row 0 stay almost empty.

Checks
------

``flow/check/floorplan_check.py snowpack_trg`` on a DEF of this stage passed:
row utilization (21.9% against a bound of 25%), halos and rows, the tap
rule, partition and bank orientations, the column gap, the SRAMs' top edges,
the pins' edges (724 pins), the routing layers, the met5 straps over all
twelve macros, and the eleven chains (8 to 10 stitched, 0 to 7 through the
partitions), with every register on one chain and none ending on a
synchronizer's first stage. It failed, as it must, on the placement with a
300 um spine (rows 25.5% full), and on a copy of this DEF with
``smp0_data[5]`` moved to the north edge:

::

    check: FAULT 724 pins on their edges (1 wrong: ['smp0_data[5] on north, wanted west'])
    check: FAULT smp0_* beside u_channel0 (1 away)
    check: FAIL, 2 faults

Both supply nets pass ``check_power_grid``, and no supply pin is open.

Not checked
-----------

``make checks`` fails on this level in func, because ``check_setup`` lists
``rst_sample_n`` and ``rst_reg_n`` without an input delay. They are
asynchronous and bounded by ``set_max_delay`` alone, as sign-off asks, so the
check needs an exception for such ports. In shift the same check calls the
partitions' ``rst_sample_n`` pins unconstrained, since they are reached only
from the reset pin through the bypass. Neither the sign-off early check nor
equivalence ran on this stage. The clock tree, routing and the drop across
the grid are still to come.
