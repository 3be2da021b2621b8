Top: row channels and met4 straps for global routing
=====================================================

The final layout of ``checks_04_final_layouts`` (flow of commit ``4fc2054``)
ended its first global route with 65 tracks of overflow, and its last
incremental route, after timing repair, with 130. Every overflowing routing
cell still had free tracks beneath the router's 10% reserve, and detailed
routing ended with no violations, but the flow's rule is no overflow before
detailed routing. All trials below were run from the floorplan to global
route with four threads, on a copy of the build of commit ``bb9879c``, with
the partition's views unchanged.

Diagnosis
---------

The congestion reports of the first route and of the last incremental route
were mapped against the macros. Two groups of cells overflowed.

* Horizontal, at the east bank column's west mouth in the write channel
  between rows 2 and 3 (x 1863 to 1890 um, y 1476 to 1538 um). The write
  ports of banks 5 and 7 face each other there, and the placement put about
  370 cells into the crossing of the column gap and the channel, among them
  the two banks' input registers and 165 repeaters of the long write and read
  nets.
* Vertical, in the first 100 um of the spine beside partitions 1 and 2 (x 600
  to 700 um, y 700 to 1400 um), where the partitions' east-edge nets turn
  north and south. The cells there are the crossbar's capture registers with
  a hold buffer on most record-data bits, at the same density as the rest of
  the spine. Vertical capacity in a 6.9 um routing cell is about 15 tracks
  of met2 and 7 of met4, and every second cell of the spine held a met4 strap
  (1.6 um wide, VDD and VSS every 27.14 um), which takes three met4 tracks.

The overflow still fell at the 30th and last round of the router's congestion
rounds, so a first trial raised the limit to 100 rounds. The router stopped
after 26 rounds with the same 65 tracks, so the limit was not the cause and
the setting was dropped.

Fix
---

The write channels were 64 um, against the plan's 80 um for four write
ports. The read channel was 100 um and never overflowed. Trial B gave all
three row channels 80 um on the same die, and halved the top's met4 strap
count (54.28 um pitch), since the static drop at the top was 0.033% against
its 2% share. Its only new overflow lay at the east column's read mouth,
so trial C gave the read channel one more step of the banks' 6.9 um grid and
the die three more rows (8.16 um). The die is now 2,619.32 x 2,021.76 um,
still 1.30:1.

.. list-table::
   :header-rows: 1

   * - Trial
     - First route (tracks)
     - met1 / met2 / met3 / met4
     - After timing repair (tracks)
     - Tightest area
   * - Final layout of ``4fc2054``
     - 65
     - 15 / 24 / 19 / 7
     - 130
     - (1076, 538) to (1104, 566), 117%
   * - 100 congestion rounds
     - 65
     - 15 / 24 / 19 / 7
     - 
     - as above
   * - B: channels 80, 80 and 80 um, met4 straps every 54.28 um
     - 27
     - 9 / 4 / 9 / 5
     - 23
     - (593, 704) to (621, 731), 118%
   * - C: channels 80, 87 and 80 um, die 8.16 um taller, met4 as B
     - 6
     - 1 / 3 / 2 / 0
     - 6
     - (593, 787) to (621, 814), 118%

Trial C was kept (commit ``4d80295``). Its six remaining tracks are one track
each: two at the east column's read mouth, three within 25 um of partition 2's
east edge, where record-data bits get their hold buffers, and one in the spine
at the west column's read mouth. The placement put 809 hold buffers into the
layout, against 648 before, and the flow's setup slack after its repair at
global route is +1.04 ns, against +1.57 ns. Detailed routing ended with no
violations, and the flow's final report gives a worst setup slack of +1.28 ns
at ss.

A later trial D, from the layout of trial C, gave the placer partial
blockages at 40% density in a 30 um strip beside each partition's east edge
and over the read channel's crossing with the column gap. It ended with 94
tracks at the first route (met1 30, met2 20, met3 40, met4 4) and 92 after
repair, tightest at (621, 1256) to (649, 1283), 119%, inside the strip beside
partition 2, so it was dropped.

What was not done
-----------------

The six tracks stay in ``signoff/pending`` as ``top_global_route``. A wider
halo on the partitions' east edges was considered for the three tracks beside
them and not tried, because those cells lie 15 to 22 um from the edge, beyond
any halo that leaves the spine its width. Trial D was not routed in detail.
The whole sign-off run and the project's checks of this layout are in
``signoff_02_clean_run``. The router's own lines are in the "Log excerpts"
document of ``tools/``, section "Top level".
