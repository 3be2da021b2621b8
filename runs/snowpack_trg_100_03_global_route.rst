100 MHz grade: global routing of the top
========================================

The 80 MHz top's global route ends with 11 tracks of overflow at the read
channel's west mouth (``signoff/pending``, row ``top_global_route``). The
grade's trial top, on the same floorplan, ended with 13 tracks on 12 gcell
edges there, at the spine's east edge (x 1,062 to 1,069 um, y 966 to 1,007
um) and 150 um into the channel. The nets over capacity were the write data
of banks 2, 4 and 7 and the crossbar's bank registers of banks 5 and 7.

Cause
-----

Banks 0 to 3 take their writes through the channel between bank rows 0 and
1, and banks 4 to 7 through the one between rows 2 and 3. Each write channel
carries about 180 nets at its mouth, near its capacity, and the router spills
part of them into the read channel, which carries little at its west end,
and north or south through the column gap. Where they enter, at the read
channel's mouth, the placer packs the spine's cells up to the mouth
blockage, and their pins take the tracks that those nets need. Cells of the
crossbar for the east banks also stood in the read channel just past its
blockage. The mouth is at capacity, so small changes of the placement move
the overflow by tens of tracks.

Attempts
--------

Each attempt ran the grade's top to global routing from the same partition
views. The thread count is given, since placement differs with it.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setting
     - Overflow (tracks)
   * - Trial: frozen RTL, chains as stitched
     - mouth blockages from the banks' halo, 120 um deep (8 threads)
     - 13
   * - Grade's RTL and scan reorder, same floorplan
     - as above (3 threads)
     - 30
   * - 1. Each write channel's registers at its mouth
     - inclusive region of 240 x 200 um at the mouth for the 336 write
       and crossbar registers of its banks (8 threads)
     - 411, in the upper write channel past its blockage
   * - 
     - region of 420 x 320 um, 40 um west of the mouth (3 threads)
     - global route failed
   * - 
     - suggested region of 300 x 260 um at the mouth (3 threads)
     - 2,397
   * - 2. Mouth blockages reach into the spine
     - 30 um (3 threads)
     - 4
   * - 
     - 40 um (4 threads)
     - 40
   * - 
     - 50 um (3 threads)
     - 9
   * - 
     - 30 um, 140 um deep (4 threads)
     - 25
   * - 
     - 30 um, 160 um deep (3 threads)
     - 24
   * - 3. The crossbar held in the spine
     - inclusive region over the whole spine for the crossbar's 1,117
       cells, with the 30 um reach (3 threads)
     - not reached: the placer put sequencer registers into the west
       strip, and a spare cluster found no room there
   * - Chosen: 2, with 30 um
     - ``MOUTH_APRON = 30``, ``MOUTH_DEPTH = 120`` (4 threads)
     - 4 on 4 gcell edges

The regions gathered every write net at one point. With the registers at
the mouth, the nets to the east banks needed their repeaters just past the
blockage, and the write channel's first 100 um overflowed instead. The
reach of the blockage into the spine keeps the cells out of the gcells where
the channels' nets turn into the spine. At 30 um it took the overflow from
30 tracks to 4; deeper blockages put the cells at their east end, where
they crowd the channel again.

The chosen layout's four edges over capacity: three at x 1,221 um in the
read channel, 20 um past its blockage, on the crossbar's bank 5 and 7 data,
and one vertical in the spine at y 1,332 um. Every one has one track over.
Maps of the overflowing gcells over the macros (drawn by
``flow/check/congestion_map.py`` from the router's congestion report and
the stage's DEF), first without the reach, then with it:

.. image:: snowpack_trg_100_congestion_no_apron.png

.. image:: snowpack_trg_100_congestion.png

What stays open
---------------

Three different attempts left 4 tracks at best, so the grade's global route
does not end with no overflow. Row ``top_100_global_route`` of
``signoff/pending`` holds it. Detailed routing of the same layout ends with
no violation, and the sign-off command's routing check passes (record
``snowpack_trg_100_04_signoff``). A write channel wider than 80 um would
add capacity where it is short, but the die's height is fixed by the
package and the north channel has only 2.8 um left.
