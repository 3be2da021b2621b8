Run records
===========

Each run that decided something about a level has a record here, with its
inputs, results and what it left unchecked. You repeat a run with the make
target that its record names. Timing is at ss (1.60 V, 100 C) with 5% OCV
derates and the specification's uncertainty for setup, and at ss and ff for
hold.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage
     - Result
   * - ``trg_channel_01_synthesis.rst``
     - ``trg_channel``
     - Synthesis
     - 5726 cells, 64118 um2; outline 505.92 x 252.96 um for 52%
   * - ``trg_channel_02_placement.rst``
     - ``trg_channel``
     - Floorplan, scan, placement
     - 64.5% placed; setup +0.655 ns, hold repaired after the tree;
       checks and equivalence pass
   * - ``trg_channel_03_cts_grt.rst``
     - ``trg_channel``
     - Clock tree, global route, early abstract
     - setup +0.672 ns, hold +0.103 ns (ff); no overflow; views in
       ``build/trg_channel/abstract``
   * - ``trg_channel_04_ci_flow_fault.rst``
     - ``trg_channel``
     - Flow check
     - fails as it must on a constraint that matches nothing
