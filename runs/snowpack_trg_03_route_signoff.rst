Top level: clock tree, route and sign-off
=========================================

This run took ``snowpack_trg`` from the placement of run record
``snowpack_trg_02_placement`` through the clock tree, global and detailed
routing, antenna repair and the final stage to its GDS and final netlist, and
ran the sign-off groups timing, layout, decks and logic on it. It used the
partition's final views in ``build/trg_channel/abstract`` and the RTL of this
day, in which the sample side cancels an arm that meets a register reset.

Run
---

You repeat the run with these targets:

::

    make final-snowpack_trg NUM_CORES=8
    make timing-snowpack_trg TIMING_STAGE=6_final
    make checks-snowpack_trg
    make picture-snowpack_trg PICTURE=$PWD/runs/snowpack_trg_routed.png
    signoff run signoff/snowpack_trg.toml --only timing,layout,decks,logic \
        --out build/signoff_snowpack_trg_try3 -j 8

The whole flow from synthesis to GDS takes about four minutes on 8 threads.

Congestion
----------

The overflow after placement lay at the spine's end of the read channel. The
placer had filled the first tens of microns of each row channel with logic and
slew buffers (cells covered 46% of the rows at the read channel's mouth), and
every net of the channel turns into the spine there, so the cells' pins took
the horizontal tracks that those nets needed. A hard placement blockage now
covers the first 40 um of each of the five row channels, from the halo of the
west bank column. The tap step cuts the rows at the blockage, so no tap lies
under it and the rows beside it keep their taps. The global router's reserve
is 20% on met1 and 10% on met2 to met4, set in the hook before global routing,
where the placer does not read it.

Each row is one placement and global route of the same netlist.

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow (tracks)
     - Tightest gcell
     - Where
   * - As placed, 20% on met1 to met4
     - 414
     - 125%
     - west mouth of the read channel
   * - Same placement, 10% on met3 and met4
     - 210
     - 127%
     - same
   * - Mouth blockages
     - 155
     - 110%
     - east end of bank 4, at the column gap
   * - Mouth blockages, design-wide slew limit 1.5 ns
     - 684
     - 120%
     - read channel, just past the blockage
   * - Mouth blockages, 10% on met2 to met4
     - 8
     - 117%
     - east edge of ``u_channel2``
   * - Mouth blockages, 1.5 ns, 10% on met3 and met4
     - 223
     - 122%
     - read channel
   * - Mouth blockages and a 10 um strip east of each partition
     - 183
     - 113%
     - read channel

A later run of the whole flow to global routing with blockages 80 um deep
left 14 tracks, with the tightest gcells at the east edge of ``u_channel1``
(115%), against 110 with 40 um. It was not routed, and the flow keeps 40 um.
The strip east of the partitions was left out. The 0.5 ns slew limit stays on
the whole design. The SRAM pins need it (their tables end at 0.04 ns), and
``set_max_transition`` takes no pins. With the kit's own 1.5 ns the placer put
more logic into the channels, and the overflow rose fourfold.

In the flow the clock tree, hold repair, the input buffers and the diodes add
cells before global routing. The overflow there was 29, 230 and 110 tracks
in the three routed runs, with the router's resources varying between runs
of the same settings (1,535,000 to 1,685,000 tracks). The last run has 112
antenna diodes at the partitions' east edges and about 950 hold buffers from
the repair at global route. The overflow lies at the inner ends of the mouth
blockages and at the partitions' east edges, with the tightest gcells at 118%
of what detailed routing can fill (993.6 to 1021.2 um by 1007.4 to
1035.0 um). Detailed routing ended with no violations in every run, so the
layout went on although global routing was never free of overflow.

Clock tree
----------

The tree builder balances each sink against the insertion delay in its
Liberty view, so the partitions' clock pins are reached about 1.4 ns before
the top's registers, and the SRAMs' clock pins with them. No clock pin was
taken off the tree.

.. list-table::
   :header-rows: 1

   * - Sinks of ``clk_sample`` (ss, first routed run)
     - Clock arrival (ns)
   * - Top registers (6,479 clock pins)
     - median 3.42, up to 3.70
   * - SRAM ``clk0``
     - 3.29 to 3.41
   * - SRAM ``clk1``
     - 3.30 to 3.70
   * - Partition ``clk_sample`` pins
     - 1.99 to 2.02, plus 1.32 to 1.44 inside

``clk_sample`` has 5,956 sinks and 1,787 tree cells, ``clk_reg`` 523 sinks at
1.01 ns with 4.5 ps of skew. Hold is repaired at both corners with a margin
of 0.15 ns.

Antennas, inputs and slews
--------------------------

The router's antenna check does not count the metal that the partition's view
declares inside an input pin, and sign-off found one net over the met3
side-area ratio (``u_channel0/cfg_data[21]``, 450 against 400). The hook
before global routing now puts a diode beside each partition input whose own
met3 side area is over half the limit (28 inputs a partition). It also buffers
each input port whose net reaches logic other than a buffer or an inverter
(``rd_rsp_ready`` in the first run). The hook after detailed routing repairs
slews and loads on the extracted wires, since hold buffers from the repair at
global route drove long nets at up to 2.4 ns of slew at ss. The GDS has the
pin shapes copied to the drawing datatype (870 shapes on met2, met3 and met5).

Checks
------

``make checks-snowpack_trg`` passes in func and fails in shift. The check now
takes the reset pins off the list of inputs without a delay when their only
constraint is a ``set_max_delay`` from the port, and prints them:

::

    checks: 2 inputs bounded by set_max_delay alone: rst_reg_n, rst_sample_n
    checks: PASS in mode func

It still fails on an input without a delay that no ``set_max_delay``
bounds. With ``rd_req_valid`` taken out of the read port's input delays in a
copy of the constraints, the check listed it and failed in func. In shift it
still lists the partitions' ``rst_sample_n`` pins as
unconstrained endpoints, since they are reached only from the reset pin
through the bypass. Sign-off's own ``constrained`` check passed in both
modes. The constraints are read again after the scan swap in the top's
floorplan hook, as before.

Results
-------

Timing is sign-off's, on its own extraction, in ns. Three routed runs were
signed off: the first as described above without the diodes, the input
buffers and the repair after routing, the second with them, and the last with
the buffers' names made free of brackets.

.. list-table::
   :header-rows: 1

   * - Quantity
     - After placement
     - First routed run
     - Last routed run
   * - Overflow at global route (tracks)
     - 414
     - 29
     - 110
   * - Router violations, DRC markers
     - 
     - 0, not judged
     - 0, not judged
   * - Setup, ss, func
     - +0.37 (ideal clocks)
     - -0.743 (scan ports)
     - -0.898 (scan ports)
   * - Hold, ss and ff, func
     - +0.27, +0.05
     - +0.396, +0.075 (flow)
     - +0.471, +0.134
   * - Setup, ss, shift
     - +8.26
     - +9.02 (flow)
     - +8.59
   * - Utilization of the core
     - 66.6%
     - 67%
     - 67%
   * - Antenna violations (router, sign-off)
     - 
     - 0, 1
     - 0, 1
   * - Pins over the slew limit at ss
     - 36
     - 172
     - 27
   * - Static drop
     - 
     - pass
     - 0.6 mV (0.03%), ideal supplies at the met5 pins

The sign-off items and what changed for each:

.. list-table::
   :header-rows: 1

   * - Check
     - First routed run
     - Change
     - Last routed run
   * - crossings
     - fail, 487 crossings with no entry
     - the specification's crossings listed in the sign-off configuration
     - pass
   * - antenna
     - fail, ``u_channel0/cfg_data[21]``, 450.36 against 400
     - diodes at the partitions' exposed inputs
     - fail, ``u_channel1/smp_valid``, 4217.69 against 3486.68
   * - electrical
     - fail, 172 pins over the slew limit (2.39 ns), 7 over capacitance,
       ``rd_rsp_ready`` without a buffer
     - repair after detailed routing, input buffers
     - fail, 27 pins over the slew limit, all at partition outputs (0.637 ns
       at ``u_channel1/rec_data[12]``)
   * - parasitics, power
     - pass, not judged
     - input buffers named without brackets, which the second run's
       parasitics and power could not match
     - pass
   * - slack
     - fail, -0.743 to ``u_channel3/scan_in[1]``, -0.114 to ``scan_out[9]``
     - none
     - fail, -0.898 and -0.075
   * - size, structure, equiv, rtl, grid, placement, macros, corners,
       clocks, constrained, exceptions, sdc, routing, ir
     - pass
     - 
     - pass where judged

The partitions' event mask and record outputs are slow at their own pins. The
partition's view gives ``rec_data[12]`` a rise transition of 0.43 ns at its
smallest load, so any wire at the top, or an antenna diode on the net, takes
it over 0.5 ns at ss, and a buffer at the top can't fix it. That needs
stronger drivers at the partition's outputs.

The antenna check of the router does not count the metal inside a partition's
pin, and a diode at the pin was not enough for ``smp_valid`` of
``u_channel1``. Its net needs a jumper near the pin, or the partition a diode
inside.

Not checked
-----------

The scan ports miss in func because their budget of 10 ns in every mode leaves
about 0.5 ns at 12.5 ns for the wire between the south edge and a partition's
scan pins, which are up to 1.3 mm away. That needs a decision on the budget or
on the place of the pins, not a layout change. Neither DRC nor LVS finished on
the first two routed runs, because each was stopped when the final files were
written again, and the last run's decks had not finished when this record was
written. Static drop was computed with ideal supplies at the met5 pins, so the
chip grid's share is still to be checked. The function group and the levels
check did not run. The floorplan check passes on the last placement, after
two-stage buffers (``bufbuf``) were counted as buffers on the scan paths.
