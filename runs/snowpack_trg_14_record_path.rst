Both tops laid out again for the record path change
===================================================

The record path change (commit ``d893eb9``) adds to the top of each grade
the record FIFO's copy of the acquisition's settings (61 registers behind a
clock gate on ``arming``), the fill term of the FIFO's accept, the register
side's offer filter (one register) and the gating of what the register side
shows. The 80 MHz top also carries revision 2's ``POP_EMPTY`` in its RTL
now, so neither top can be made in metal from its last layout, and both are
laid out again from synthesis. The partitions are unchanged: their stage
inputs equal the record in ``flow/check/frozen_inputs.txt`` and release
1.6's.

Each run took the top from synthesis to its final layout at 4 threads, from
the same partition views. Overflow is the global router's first full route
of the global route stage, before its repairs, and slack is the flow's own
worst setup slack at the final stage.

80 MHz top
----------

The 80 MHz top was last laid out in release 1.4. For this layout it takes the
two flow changes of the 100 MHz grade that do not depend on the clock: the
scan chains are ordered again in stretches of 64 after the clock tree, which
keeps hold repair off most scan hops (run record
``snowpack_trg_100_02_scan_hold``), and the spare script keeps a free site
between a spare and a blockage. The grade's third change, mouth blockages
that reach 30 um into the spine, was tried and left out.

.. list-table::
   :header-rows: 1

   * - RTL
     - Flow settings
     - Overflow (tracks)
     - Slack (ns)
   * - first mend
     - release 1.4's
     - 14
     - +0.57
   * - first mend
     - scan reorder, spare script, 30 um reach
     - 44
     - +0.55
   * - first mend
     - scan reorder, spare script
     - 10
     - +0.76
   * - with the register side's gating (F1)
     - scan reorder, spare script
     - 7
     - +1.09
   * - final, with the fill rule of F2
     - scan reorder, spare script
     - 8
     - +0.62

100 MHz top
-----------

The grade's top keeps its flow settings of release 1.6, with the scripts
moved to ``flow/common/``. Its reach of 30 um was tried against none on two
versions of the RTL.

.. list-table::
   :header-rows: 1

   * - RTL
     - Reach of the mouth blockages
     - Overflow (tracks)
     - Slack (ns)
   * - first mend
     - 30 um (release 1.6's)
     - 32
     - +0.40
   * - first mend
     - none
     - 20
     - +0.48 at global route
   * - with the register side's gating (F1)
     - none
     - 109
     - +0.56
   * - with the register side's gating (F1)
     - 30 um
     - 11
     - +0.44 at global route
   * - final, with the fill rule of F2
     - 30 um
     - 38
     - +0.59

Cause
-----

Every overflowing edge lies where it lay in releases 1.4 to 1.6: at the west
mouth of the read channel between bank rows 1 and 2, from the end of the
mouth blockage to about 120 um past it, and at the spine's east edge beside
it. In the 100 MHz top's run with 109 tracks, 98 of the 226 cells in the
first 100 um of the channel past the blockage were registers of the wrappers
of banks 2 and 4 (bypass data and held write data), and most of the rest
their buffers and clock buffers. The nets over capacity were theirs and the
crossbar's write data for banks 4 to 7, which cross the same gcells on the
way east. The channel's mouth is
at capacity, so a change of a few gates moves the overflow by tens of tracks
in either direction: four versions of the RTL and two settings gave 7 to 44
tracks at 80 MHz and 11 to 109 at 100 MHz, with no setting better on both
versions. The settings kept are those with the lower figure on the final
RTL at 80 MHz and release 1.6's at 100 MHz. Detailed routing of every one
of these layouts ended with no violation.

Maps of the overflowing gcells over the macros of the final layouts (drawn
by ``flow/check/congestion_map.py`` from the router's congestion report and
the final DEF), first the 80 MHz top, then the 100 MHz top:

.. image:: snowpack_trg_14_congestion.png

.. image:: snowpack_trg_100_14_congestion.png

What stays open
---------------

Neither top's global route ends with no overflow. Rows ``top_global_route``
and ``top_100_global_route`` of ``signoff/pending`` hold the final figures.
