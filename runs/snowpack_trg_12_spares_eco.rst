Spare cells, metal revision field and the ECO stage
===================================================

Release 1.3 had no spare cells, and its ``ID`` register was a constant
folded into the register file's read mux, so any fix after the base masks,
even a revision bump, would have changed base layers. These runs put spare
cells into both levels, give ``ID`` a metal revision field of four tie
cells, write the ECO stage, and try it on the top with the revision set
to 2. The trials ran in a copy of the repository from the databases of
release 1.3: the partition from placement (its RTL is unchanged), the top
from synthesis. The release run's figures are in record ``release_1_4``.

Metal revision cells
--------------------

``metal_revision`` (``rtl/top/metal_revision.v``) gives each of ``ID``'s
bits 3:0 a ``conb_1`` of its own, and the register file reads the cell's
high or low output by the parameter ``REVISION`` (1). Synthesis keeps the
instances by name. In the first top trial the layout's tie fanout repair at
the floorplan replaced all four by new tie cells of other names, so the
top's floorplan script now keeps them from repair and stops unless it finds
exactly four. In the layout each cell stands beside the read mux gate it
feeds, with 5.5 um (bit 0) and 8.0 um (bit 1) of wire. The bench passed on
the RTL (16 of 16 items) with ``ID`` at 0x54524731.

The top's synthesis of the changed RTL has 19,054 cells (19,098 in release
1.3), but its netlist differs throughout, and so does the layout built on
it. An earlier synthesis of the same RTL, in the trials before the spare
settings moved to global routing, gave 19,837 cells with the same synthesis
script. Only layout settings of the level differed, and the cause was not
found.

Where and when to make the spares
---------------------------------

The first version made the spares after resize, with centres chosen from
the cells' places at that step. One cluster came out in the read channel's
keep-out and another inside bank 2: 281 cells, mostly repair buffers, still
stood inside the SRAMs' outlines before legalization. The step moved to
after detailed placement, and legalized the spares with the rest.

The cover is greedy. Each round takes the place farthest from every cluster
so far and puts a cluster within the planning radius of it. With the
cluster at the mean of the uncovered cells near that place, the top needed
88 clusters. Trying 64 candidate points round it and taking the one that
reaches the most uncovered places cut that to 77, and dropping clusters
that no cell needed saved one or two more. A larger radius saved little
(74 clusters at 180 um), so the radius stayed at 160 um.

``make spare-check`` then found three faults:

* The flop's ``CLK`` was left open, since the kit's LEF marks it as a clock
  pin and the step tied only signal pins. It now ties every pin but the
  supplies.
* Two clusters in the west strip beside the partition channels were
  legalized partly into the channels. A channel's barred area now runs on
  to the core's west edge and 20 um beyond each side.
* A repair buffer in the east strip, put there by the clock tree step where
  no cell stood at placement, ended 214 um from the nearest cluster. The
  cover now takes in the pins and every allowed point of the rows on a 40 um
  grid as well as the logic cells.

The first release run of this work then showed two more:

* The top's clock tree hook takes the mean clock arrival of the registers
  as its reference, and the spare flops, whose clocks are tied, have none.
  The mean came out as minus infinity, no capture gate move was held back,
  the gates moved 0.39 to 0.41 ns earlier (0.11 to 0.15 ns in release 1.3),
  and hold repair put 248 buffer chains on the crossbar's selected words.
  Registers without an arrival are now left out.
* Legalized with the rest, the spares moved 610 of the partition's cells at
  the clock tree step and resized 334, and its views changed with them. Its
  record words left up to 0.34 ns earlier at ss, and the top padded them for
  hold (279 chains at the capture registers). The spares are now made at the
  start of global routing, after the clock tree and its repair, in the gaps
  between placed cells with a free site to each side, so no placed cell
  moves. Five top clusters in the west strip, whose rows are 14.78 um wide,
  find no gap for their flop and go without it.

.. list-table::
   :header-rows: 1

   * - Trial
     - Clusters: partition, top
     - Spares: partition, top
     - Farthest logic cell: partition, top
     - Top overflow
   * - After resize, mean centres
     - 20, 84
     - 220, 924
     - not checked
     - 26 tracks
   * - After detailed placement, best-reach centres
     - 17, 69
     - 187, 759
     - 78.6, 236.9 um
     - 5 tracks
   * - Pins covered, channels barred to the west edge
     - 18, 71
     - 198, 781
     - 83.2, 213.9 um
     - 8 tracks
   * - Free rows covered
     - 18, 81
     - 198, 891
     - 83.2, 161.2 um
     - 5 tracks
   * - The same, with the clock tree hook's mean corrected
     - 18, 81
     - 198, 891
     - 83.2, not checked
     - 12 tracks
   * - Spares in the gaps at the start of global routing
     - 18, 77
     - 198, 842
     - 80.1, 161.4 um
     - 11 tracks

Cost
----

Cell area without taps and fill, in um2, from the final DEFs:

.. list-table::
   :header-rows: 1

   * - Layout
     - Partition
     - Top
     - Top hold cells
   * - Release 1.3
     - 84,939
     - 329,960
     - 712
   * - Spares legalized after placement, the hook's mean wrong
     - 86,903
     - 354,746
     - 1,365
   * - The same, the mean corrected
     - 86,903
     - 341,919
     - 1,107
   * - Spares in the gaps at global routing
     - 86,847
     - 343,904
     - 1,683
   * - The same RTL and flow without the spare step (top)
     - 
     - 337,594
     - 1,677

With the spares in the gaps, the partition's classes equal release 1.3's
but for the spares: 86,847 um2 against 84,939 um2, with 1,937 um2 of spares.
Its LEF keeps every pin and shape (only the antenna figures differ) and its
Liberty views the same pins and arcs, with values within 0.26 ns at ss, at
one sample pin's setup and hold. The top without the spare step came out at
337,594 um2, so the spares add 6,310 um2 there for 8,129 um2 of their own.
The rest of the top's growth from release 1.3, 7,634 um2, most of it hold
cells on the record FIFO's scan hops (1,228 chains against 536), follows
from the new synthesis of the changed register file and the clock tree built
on it, and the top's global route overflows by 13 tracks without spares and
11 with them.

ECO trial
---------

``eco/revision_2`` moves bit 0's net from its tie cell's high output to the
low one and bit 1's from low to high, so ``ID`` reads 0x54524732, with the
RTL and the bench's expected ``ID`` patched in a copy. On the trial top with
spares legalized after placement:

.. code-block:: text

   eco: line 3: _08940_ moved to u_register_file.u_metal_revision.bits\[0\].u_tie/LO
   eco: line 4: _08973_ moved to u_register_file.u_metal_revision.bits\[1\].u_tie/HI
   eco: 4 nets with changed pins, 0 to reroute, 2 wires removed (2.2 s)
   eco: detailed route done with 0 violations (2.9 s)
   eco: change at slow, setup +0.000 ns, hold +0.000 ns
   eco: done in 3.1 s

``make eco`` took 32 s with the patched copy's synthesis, the report, GDS
merge, netlist and views. ``eco/reroute_50`` removed and routed again the
wires of 50 register file nets in 3.8 s (34 s for ``make eco``), with no
violations and slack unchanged.

The sign-off run of ``signoff/snowpack_trg_revision_2.toml`` on that trial
took 17.5 minutes. ``frozen`` passed with no cell added, removed, resized or
moved, two nets rerouted, and no change to the base layers, pins, pin order,
outline, ports, clock tree, met5 or via4. ``equiv`` proved the ECO'd netlist
equal to the patched RTL's synthesis, and routing, antennas, DRC, timing,
the bench with ``ID`` at 0x54524732, mutants and coverage passed. ``lvs``
and ``levels`` failed because the trial's copy held no sign-off run of the
partition, which both read. The trial was repeated on the release layouts
(record ``release_1_4``).

Not run
-------

* No ECO used a spare cell. The trials moved tie outputs and rerouted nets
  only.
* A partition ECO does not reach the top, which still reads the base
  partition's views and GDS.
* An ECO that needs antenna diodes can't be made in metal alone, and the
  stage stops on an antenna violation instead of repairing it.
