Top level: 1.3:1 die, channel widths and closure of antenna, slew and slack
===========================================================================

This run record covers the top's layouts after ``snowpack_trg_03``. The die
became 1.3:1, the partition grew to its derived outline (``trg_channel_06``),
the diode of a sample input moved to its pin's edge, the bank channels were
sized again against global-route overflow, and the RTL gained the clock gates
of commit ``5e2616c``. The sign-off command's antenna, electrical and slack
checks, which had failed, now pass.

Run
---

::

    make final-snowpack_trg NUM_CORES=8
    signoff run signoff/snowpack_trg.toml --only timing,layout,logic -j 8 --out build/so_top_b
    make picture-snowpack_trg PICTURE=$PWD/runs/snowpack_trg_routed.png

The top reaches GDS in about four minutes on 8 threads.

Die
---

The requirements ask for a rectangle of about 1.3 to 1, and the last layout
was 1.21:1. The height stays set by the bank column (2,013.60 um), and the
width is now 2,619.32 um (1.30:1). With the partition 76 um wider, the extra
width went to the spine (470.40 um), the column gap (100.28 um) and the east
strip (60.26 um). The table is in the specification, section "Floorplan".

Antenna
-------

The last sign-off failed one net:

::

    Net: net25506
      Pin:   u_channel1/smp_valid (trg_channel)
          Partial area ratio: 4217.69
          Required ratio: 3486.68 (Side area) (VIOLATED)

The diode that the hook before global routing puts at an exposed partition
input was always placed east of the partition. ``smp_valid`` is on the west
edge, so its net ran 513 um of met3 across the partition to reach the diode.
The hook now places each diode on its pin's edge, and the check passes.

Global-route overflow
---------------------

Each row is one placement and global route of the whole flow, in order. The
overflow moved with every change, so the place is given as well.

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow (tracks)
     - Where
   * - 1.3:1 die, gap 60 um, east strip 40 um, mouths 40 um
     - 89
     - column gap beside the read channel (x 1800 to 1900 um)
   * - Gap 100 um, east strip 60 um
     - 43
     - read channel just past its mouth blockage
   * - Mouth blockages 80 um deep
     - 44
     - spread over the spine by the partitions' east edges and the read
       channel
   * - Placement density 0.45 instead of 0.55
     - 136
     - more logic in the channels
   * - Placement density 0.65
     - 166
     - more logic in the channels
   * - Density 0.55, with the new clock gates in the RTL
     - 85
     - read channel where it meets the column gap
   * - Read channel 100 um, write channels 64 um
     - 52
     - east banks' write ports, where the write channels meet the gap

The read channel between bank rows 1 and 2 carries four banks' read data with
their capture and bypass registers (``write_data_held``, ``bypass_data``), and
the placer gathers those registers at its west end and at the gap. Neither
placement density helped. The last floorplan is kept. Its overflow lies at
the other crossing of channel and gap, and detailed routing ended with no
violations in every routed run, so the row ``top_global_route`` in
``signoff/pending`` keeps the figure.

Results
-------

Sign-off's figures, in ns. The middle column is the layout before the clock
gates and the channel change (``build/so_top_a``).

.. list-table::
   :header-rows: 1

   * - Quantity
     - ``snowpack_trg_03``
     - 1.3:1, first routed
     - This run
   * - Die
     - 2432.10 x 2013.60 um
     - 2619.32 x 2013.60 um
     - 2619.32 x 2013.60 um
   * - Overflow at global route (tracks)
     - 110
     - 44
     - 52
   * - Router violations
     - 0
     - 0
     - 0
   * - Utilization of the core (rows)
     - 67%
     - 65.5%
     - 65.5%
   * - Setup at ss, func
     - -0.898 (scan ports)
     - +1.914
     - +1.124
   * - Hold at ff, func
     - +0.134
     - +0.119
     - +0.117
   * - Setup at ss, shift
     - +8.59
     - +8.86
     - +9.09
   * - Antenna, electrical, slack
     - fail, fail, fail
     - pass
     - pass
   * - Clock skew at the top's registers, ss
     - 
     - 0.398
     - 0.422
   * - Static drop
     - 0.03%
     - 0.03%
     - 0.03%

The groups timing, layout and logic pass in this run (20 checks). The three
that print FAIL do so only because their old rows were still in
``signoff/pending``, and those rows are now removed. DRC and LVS were not part
of it, nor the function group and the levels check.

Flat timing on this layout with the same parasitics (``make flat-timing`` with
``FLAT_TOP_PARASITICS=build/so_top_b/parasitics`` and the partition's from
``build/so_ch_b``) passes in both modes at ss and ff, with setup +1.123 ns at
ss and hold +0.117 ns at ff. The partitions' registers see the clock within
0.05 ns of the top's mean (3.576 ns at ss), and the banks' clock pins between
3.25 and 3.83 ns. The idle-ratio check on the same netlists and parasitics
gives 11.24% (8.16 of 72.59 mW), and the read latency on the gate-level
workload run is 5 clocks.

.. image:: snowpack_trg_routed.png

Floorplan check
---------------

The CI's floorplan check failed on this layout's 100.28 um column gap, since
it still held the gap to 50 to 70 um. It now holds the gap to 90 to 110 um
and each die to its aspect ratio. On this layout it passes, and on a copy of
the placed DEF with the old 2432.10 um width it fails:

::

    check: FAULT die 2432.10 x 2013.60 um, 1.208:1 (1.25 to 1.35)
