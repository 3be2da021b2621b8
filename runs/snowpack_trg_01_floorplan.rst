Top level: die, channels and spine
==================================

These runs set the top's die from the hardened partition and the SRAM banks,
and chose the width of the spine by the global router's overflow after
placement. They replace the plan's estimate of 2.6 x 2.0 mm, which assumed a
partition of 860 x 430 um, with the partition's outline of 505.92 x 252.96 um
from run record ``trg_channel_01_synthesis``.

Run
---

Each run placed the same netlist (20,497 cells, 6,459 registers, synthesized
from the RTL of ``rtl/top`` and ``rtl/common`` against the partition's early
views) through floorplan, scan swap, global placement with the scan stitch,
repair and detailed placement, with the flow settings of
``flow/snowpack_trg/config.mk`` and only the die changed. Each placement was
then routed globally with the stock 20% layer adjustment on met1 to met4, and
timed at ss with ideal clocks. A run takes under a minute on 4 threads.

Die
---

The die's height is set by the bank column and its width by the row of
macros and strips across it. The partition stack (4 x 252.96 um with three
38.08 um channels, 1126.08 um) is shorter than the bank column, so it is
centred on the core, and the register file takes the 435 um above it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value (um)
   * - Channel below row 0 (two read ports)
     - at least 40, top edge of row 0 at 68 x 6.9 + 0.8
     - 42.58
   * - Banks
     - 4 x 416.54
     - 1666.16
   * - Write channels, rows 0 to 1 and 2 to 3 (four write ports each)
     - at least 80, 72 x 6.9 - 416.54
     - 80.26 each
   * - Read channel, rows 1 to 2 (four read ports)
     - as a write channel, see below
     - 80.26
   * - Channel above row 3 (two read ports)
     - rest of 732 rows
     - 41.52
   * - Core height
     - 42.58 + 1666.16 + 3 x 80.26 + 41.52
     - 1991.04
   * - West strip (sample port buffers)
     - 14 um of tapped rows plus the 5 um halo, in sites
     - 19.78
   * - Partition
     - outline
     - 505.92
   * - Spine
     - chosen below
     - 419.60
   * - Bank columns and gap
     - 683.10 + 60.26 + 683.10
     - 1426.46
   * - East strip
     - 40, in sites
     - 40.02
   * - Core width
     - 19.78 + 505.92 + 419.60 + 1426.46 + 40.02
     - 2411.78
   * - Die
     - core plus 10.12 / 10.20 um in x and 10.88 / 11.68 um in y
     - 2432.10 x 2013.60

The die is 1.21 to 1 and 4.90 mm2. Spine and east strip together take
459.6 um of the width, where the plan had about 300 um with the larger
partition.

Spine and channels
------------------

.. list-table::
   :header-rows: 1

   * - Spine (um)
     - Read channel (um)
     - Die (um)
     - Overflow (tracks)
     - Die over 100%
     - Tightest gcell
     - Setup, ss (ns)
   * - 300
     - 66.46
     - 2312.5 x 2000.0
     - 9091
     - 6.1%
     - 142%
     - +0.02
   * - 300
     - 80.26, pins at channel mouths
     - 2312.5 x 2013.6
     - 7562
     - 4.8%
     - 150%
     - +0.12
   * - 360
     - 80.26
     - 2372.3 x 2013.6
     - 2089
     - 0.8%
     - 136%
     - +0.16
   * - 420
     - 80.26
     - 2432.1 x 2013.6
     - 414
     - 0.5%
     - 125%
     - +0.37

With a 300 um spine the placer packs the sequencer, the crossbar and the
record FIFO between the partitions' east pins and the bank columns, and the
router overflowed along the whole spine and in the read channel, which carries
the read data of four banks west and the response east. Widening the read
channel to 80.26 um and moving the read and trigger pins to the mouths of the
read channel and the upper write channel removed the overflow at the east
edge. The spine's width then decided the rest, and 420 um leaves 414 tracks
of overflow, all at the west mouth of the read channel:

::

    [INFO GRT-0096] Final congestion report:
    met1            505973         88069           17.41%             4 /  0 / 164
    met2            432322        121217           28.04%             0 /  2 / 42
    met3            320665         93986           29.31%             2 /  0 / 188
    met4            293706         60395           20.56%             0 /  2 / 20
    Total          1552666        363667           23.42%             6 /  4 / 414
    [INFO GRT-9011] Tightest area (952.2, 1007.4) (979.8, 1035.0) um: 125% of what detailed routing can fill

Soft placement blockages, 40 um deep, at the spine's end of each row channel
and across the column gap did not help (469 tracks) and cost 0.31 ns of setup,
so they were left out.

A first run with the plan's partition (a stand-in outline of 860 x 430 um),
a 200 um spine on the plan's 2.6 x 2.0 mm die and an earlier netlist
overflowed by 36,933 tracks, with 8.8% of the die over capacity and 315% at
the spine's edge. It also showed that a partition flush with the core's west
edge leaves the sample ports' buffers no room, since they were placed in the
spine and drove 0.9 mm of wire at 1.45 ns of slew. The west strip of rows
fixes that.

Slew limit
----------

The SDC's design-wide limit of 0.5 ns is the SRAM view's own default, and
holds the SRAM's address and mask pins, whose 0.04 ns limit is taken out of
the flow's copy of the view. It costs buffers across the whole top:

.. list-table::
   :header-rows: 1

   * - Limit (ns)
     - Instances after placement
     - Cell area (um2)
     - Setup, ss (ns)
     - Overflow (tracks)
   * - 0.5
     - 34,295
     - 405,761
     - +0.37
     - 414
   * - 0.75
     - 28,948
     - 364,475
     - +0.50
     - 468
   * - 1.0
     - 26,965
     - 348,236
     - +0.57
     - 655
   * - 1.5
     - 24,315
     - 331,789
     - +0.52
     - 681

Instances exclude the 25,612 tap cells and include the 12 macros. The limit
stays at 0.5 ns. A limit of 0.75 ns would save 5,300 buffers and 41,000 um2
where the die is set by the macros anyway.

Not checked
-----------

The global router's overflow was judged after placement only, before the
clock tree and timing repair, which add cells. Detailed routing has not run.
All runs used the partition's early views, from its placed and routed layout
of this day, so the stack moves if the partition's outline changes.
