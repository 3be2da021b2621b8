Channel partition: floorplan and placement
==========================================

This run took the synthesized partition through the floorplan, the scan swap,
global placement with the scan stitch, repair and detailed placement, with
``make ci-flow``. It decided whether the partition goes on to the clock tree.

Run
---

The outline is the one derived in run record ``trg_channel_01_synthesis``
(505.92 x 252.96 um die). The grid has met1 rails and met4 straps of 1.6 um at
a pitch of 27.14 um, which are the supply pins, and nothing above met4. The
129 sample pins are placed on the west edge in lane order, bit 0 to the south
and ``smp_valid`` at the north end, and the other 205 ports on the east edge
in groups. Placement is timing driven and routability driven at a target
density of 0.62 (the placer raised it to 0.66). The whole run, synthesis and
checks included, took 11.5 s on 4 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Cell area (um2)
     - Utilization
   * - Synthesis
     - 1.1
     - 64118
     - 52.0%
   * - Floorplan and scan swap
     - 0.7
     - 76337
     - 61.9%
   * - Global placement, stitch, scan enable tree
     - 1.3
     - 79471
     - 64.4%
   * - Repair and detailed placement
     - 1.1
     - 79480
     - 64.5%

Utilization counts standard cells over the core without the 1674 tap cells,
which the flow's own report adds (66%). The scan swap alone added 12,200 um2
(19%), since every one of the 1951 registers became a scan flop
(``sdfxtp_1`` is 26.3 um2 against 20.0 for ``dfxtp_1``).

::

    scan swap: 1951 flops swapped, 1954 loads on scan_en
    scan stitch: 1951 flops on clock 'clk_sample'
    scan stitch: chain 0 has 976 flops, ends on u_decimator.rec_data\[17\]$_DFF_PP0_
    scan stitch: chain 1 has 975 flops, ends on u_decimator.rec_data\[96\]$_DFF_PP0_
    scan stitch: level 1 of the scan_en tree has 88 buffers
    scan stitch: level 2 of the scan_en tree has 6 buffers

Both chains run on ``clk_sample`` alone and end on a record output register.
The partition has no synchronizer.

Timing
------

Timing is at ss with OCV derates and uncertainty, ideal clocks, and wires
estimated from placement (``make timing``). Setup is timed at ss and hold at
ss and ff.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, ss (ns)
     - Hold, ss (ns)
     - Hold, ff (ns)
   * - func
     - +0.655
     - -0.467
     - -0.164
   * - shift
     - +16.972
     - +0.265
     - +0.039
   * - flow
     - +0.655
     - -0.467
     - -0.164

The worst setup path runs from ``u_decimator.rec_data[17]``, the end of
chain 0, to ``scan_out[0]``, whose 10 ns budget leaves 2.1 ns. Inside the
partition the worst path ends at ``u_state.runt_state`` (the carried-state
loop) with 1.95 ns to spare. The only hold misses are the removal of
``u_reset.retimed_n`` from ``rst_sample_n``, whose minimum delay is 0 against
an ideal clock. The flow repairs hold after the clock tree.

Setup is met, so timing is well within the 5% that the plan allows before the
clock tree (-0.63 ns), and the partition went on to the clock tree and global
routing.

Checks
------

``make checks`` passed in func, shift and flow. Every constraint pattern
matches, ``check_setup`` is clean, both chains trace from ``scan_in`` to
``scan_out`` through all 1951 scan flops, and every supply pin is on VDD or
VSS, both of which pass ``check_power_grid``. The netlist of this stage was
proved equal to the RTL (``make equivalence``, 1.9 s), once with ``test_mode``
at 0 and once at 1, both with ``scan_en`` at 0.

Not checked
-----------

A picture of the placement (``build/flow_scratch/pic/place.png``, from
OpenROAD on a DEF of this stage) shows the sample pins along the west edge,
the other pins in their groups on the east edge and the cells spread evenly.
Neither the sign-off early check nor its tap rule ran, as the partition has no
design file yet.
