Channel partition: synthesis and outline
========================================

This run synthesized ``trg_channel`` from the RTL in ``rtl/channel`` and
``rtl/common`` as it stood once its files had stopped changing, and derived
the partition's outline from the measured cell area. It replaces the plan's
estimate of 860 x 430 um in the specification, section "Floorplan".

Run
---

``make synth-trg_channel`` with the constraints in mode ``flow`` (func timing,
``scan_en`` and ``test_mode`` free), the slow Liberty (ss, 1.60 V, 100 C), the
kit's LEF, registers kept as written and every register storing its own value.
Scan flops are barred here, since they are swapped in after the floorplan.
Synthesis took 1.1 s on 4 threads and gave the same netlist byte for byte when
repeated. By its own estimate of the layout the 12.5 ns clock is met with
0.05 ns to spare. The synthesis tool's line is in the "Log excerpts" document
of ``tools/``, section "Channel partition".

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - All cells
     - 5726
     - 64117.7
   * - Flip-flops without reset (``dfxtp``)
     - 1641
     - 32852.8
   * - Flip-flops with reset (``dfrtp``)
     - 310
     - 7777.5
   * - Clock gates (``sdlclkp_4``)
     - 3
     - 67.6
   * - Logic and buffers
     - 3772
     - 23420.0

The sample delay line and the pipeline contain 1951 registers, against the
plan's 1,100 or so for the delay line alone. The cell area is a third of the
plan's, because the plan sized 860 x 430 um at 52% for about 192,000 um2 of
cells.

Outline
-------

The core is sized for 52% utilization of the synthesized area, twice as wide
as tall, and snapped to the site (0.46 x 2.72 um).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Core area
     - 64117.7 / 0.52
     - 123303 um2
   * - Core height
     - sqrt(123303 / 2) = 248.3 um, rounded to 91 rows
     - 247.52 um
   * - Core width
     - 123303 / 247.52 = 498.2 um, rounded to 1083 sites
     - 498.18 um
   * - Die
     - 2:1, one row of margin above and below the core
     - 505.92 x 252.96 um
   * - Core
     - x from 3.68 to 501.86, y from 2.72 to 250.24
     - 123310 um2
   * - Utilization of the synthesized cells
     - 64117.7 / 123310
     - 52.0%

These numbers are set in ``flow/trg_channel/config.mk`` as ``DIE_AREA`` and
``CORE_AREA``, so the outline stays fixed for the top while the netlist
changes a little. The top's floorplan must be scaled from this outline, since
its plan assumed four partitions of 430 um stacked on the west edge. Four of
these stack to 4 x 252.96 + 3 x 40 = 1132 um.

Earlier runs
------------

Three earlier syntheses ran while the RTL was still being written (5401,
5830 and 5774 cells). The first of them sized a trial outline of
500.48 x 250.24 um, which the run above replaced.
