100 MHz grade: hold cells on scan paths
=======================================

In release 1.4 a four-tie-cell change in the register file took the 80 MHz
top's hold cells on scan paths from 629 to 1,371, and its cell area 5,815 um2
beyond the spares (run record ``release_1_4``). The cause had not been found.

Cause
-----

``make scan-hops`` (``flow/check/scan_hops.tcl``) walks back from every scan
input to the register before it and counts the hold cells on the way,
apart for hops within one clock-tree leaf and hops between two. On the final
layouts:

.. list-table::
   :header-rows: 1

   * - Layout
     - Hops within a leaf
     - Hold cells on them
     - Hops between leaves
     - Hold cells on them
   * - 80 MHz top, release 1.5 base
     - 2,475
     - 0
     - 3,975
     - 1,377 (1,283 into the record FIFO)
   * - Grade's top, chains as stitched
     - 2,697
     - 0
     - 3,808
     - 439 (352 into the record FIFO)

No hop within a leaf needs a hold cell. Every one sits on a hop between two
leaves, where the skew between the leaves is the scan hop's whole hold
budget. The chains are stitched by location after global placement, before
the tree exists, so about 60% of the hops cross leaves, and how many of them
need padding follows the tree that each layout happens to get. The record
FIFO's entries each sit behind a clock gate of their own and lie
interleaved, so their hops cross gated branches, where the tree builder
balances least. That is why a small change elsewhere could double the count.

Fix
---

The grade's top orders each chain again after the clock tree is built and
before timing repair (``flow/snowpack_trg_100/scan_reorder.tcl``, from the
clock tree hook). In each stretch of ``SCAN_REORDER_WINDOW`` = 64 registers,
from the register before the stretch, the next register is the nearest one
on the same leaf, or the nearest of all where the leaf has none left. A
chain's first and last registers stay, so the chain table, the scan ports and
the partition joins are unchanged, and every chain keeps its length.

A first version grouped whole chains by leaf. It left 821 hops between
leaves of 3,721, but joined registers of one gated leaf from across the
record FIFO, and the global route's overflow rose to 46 tracks over the
spine, on the FIFO's ``positions_out`` nets. Stretches of 32 registers
grouped by leaf in first-reached order kept 2,314 such hops. The nearest
neighbour walk in stretches of 64 keeps 1,862.

Before and after
----------------

Both layouts are the grade's top with the same RTL, floorplan and flow, at
four threads, to the final stage. The only difference is
``SCAN_REORDER_WINDOW`` (0 leaves the chains as stitched).

.. list-table::
   :header-rows: 1

   * - Final layout of ``snowpack_trg_100``
     - Chains as stitched
     - Chains in clock-tree order
   * - Hops between leaves
     - 3,808
     - 1,862
   * - Scan hop length (um, all chains)
     - 113,343
     - 126,984
   * - Hold cells on scan paths
     - 439
     - 168
   * - Their area (um2)
     - 1,845.5
     - 686.9
   * - All hold cells
     - 658
     - 357
   * - Standard-cell area (um2)
     - 342,528.5
     - 340,898.2
   * - Global route overflow (tracks)
     - 5
     - 4

The reorder saves 271 hold cells on scan paths and 1,630 um2 of cell area,
and lengthens the scan wires by 12%. Setup and hold of the grade's top are
in record ``snowpack_trg_100_04_signoff``, and scan shift of the reordered
chains in the project checks there.

Not done
--------

The 80 MHz top is frozen, so it keeps its chains as stitched. The partition
was not reordered: ``make scan-hops LEVEL=trg_channel_100`` finds 552 of its
1,967 hops between leaves and no hold cell on any scan path.
