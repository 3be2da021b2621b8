Top: two more global-route trials
=================================

The routed top of ``snowpack_trg_05_closure`` keeps 52 tracks of global-route
overflow, and detailed routing clears them with no violations. Its congestion
report puts 19 of the 38 overflowing cells just below bank 7's lower left
corner (x 1863 to 1890 um, y 1476 to 1538 um), where the write channel between
bank rows 2 and 3 meets the column gap. The rest lie in the spine beside
partition 1's east edge (y 931 um) and at the read channel's west mouth. The
sources there are the east banks' write data and address nets, their input
registers, and bank 7's read data. Two changes were tried from the floorplan
to global route on a copy of the build, with the partition's views as they
are.

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow (tracks)
     - met1 / met2 / met3 / met4
     - Tightest area
   * - ``snowpack_trg_05`` as routed
     - 52
     - 19 / 18 / 14 / 1
     - (1863, 1449) to (1891, 1477), 116%
   * - Cell blockage 40 um deep at the east column's west edge, in every row channel
     - 218
     - 102 / 37 / 77 / 2
     - (1918, 1490) to (1946, 1518), 120%
   * - Write channels 80 um in place of 64, die 32.64 um taller (1.28:1)
     - 42
     - 0 / 38 / 1 / 3
     - (1076, 925) to (1104, 952), 117%

The blockage only moved the input registers of banks 5 and 7 further into the
channel, and the wires with them, so the overflow grew fourfold at the new
edge. The wider write channels cleared the east banks' write ports and met1
entirely. What remains is met2 in the spine, one track over in each of 39
cells along three rows (y 952 to 980, 1269 to 1276 and about 1407 um), where
the wires from the partitions' east edges turn north and south to the bank
rows, with met4 under a fifth used.

Neither trial reaches zero, and the second would change the die, the
specification's outline and every figure of the top's sign-off run for a gain
of 10 tracks. The floorplan of ``snowpack_trg_05`` is kept, and the
``top_global_route`` row in ``signoff/pending`` keeps its figure. Neither
trial was routed in detail or timed beyond the placement's repair.

The scan stitch later moved a register with a reset to the end of chains 8 and
9 (``checks_04_final_layouts``). That small change of the netlist after
placement moved the overflow to 69 tracks (met1 23, met2 27, met3 17, met4 2).
Of its cells, 20 lay at the east column's mouths, 19 in the spine and 15
elsewhere, and the tightest area was (1849, 1477) to (1877, 1504), at 117%.
Detailed routing of that layout again ended with no violations. A diode at
each partition's clock input then followed from the top's antenna check
(``signoff_01_whole_runs``), and the final layout ends global routing with 65
tracks (met1 15, met2 24, met3 19, met4 7), tightest at (1076, 538) to
(1104, 566), 117%, at the west column's mouth beside bank 2, and detailed
routing with no violations.
