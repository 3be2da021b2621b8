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
   * - ``trg_channel_05_route_signoff.rst``
     - ``trg_channel``
     - Detailed route, GDS, final views, sign-off
     - 0 DRC and antenna markers, 68.3%; setup +0.656 ns, hold +0.099 ns
       (ff); timing, layout, decks and logic pass
   * - ``snowpack_trg_01_floorplan.rst``
     - ``snowpack_trg``
     - Die, channels, spine
     - 2432.10 x 2013.60 um die; spine 420 um chosen by overflow (9,091 to
       414 tracks)
   * - ``snowpack_trg_02_placement.rst``
     - ``snowpack_trg``
     - Floorplan, scan, placement
     - 21.9% of rows; setup +0.37 ns, hold +0.05 ns (ff); 414 tracks of
       overflow; floorplan check passes and fails on a moved pin
   * - ``size_01_record_depth.rst``
     - both
     - Cell counts, ``RECORD_DEPTH``
     - depth 24; 41,389 synthesized cells, about 60,100 placed
   * - ``snowpack_trg_03_route_signoff.rst``
     - ``snowpack_trg``
     - Clock tree, route, GDS, sign-off
     - 0 router violations, 67%; overflow 414 to 110 tracks at global
       route; setup -0.898 ns (scan ports), hold +0.134 ns (ff); antenna,
       electrical and slack fail, DRC and LVS unjudged
   * - ``snowpack_trg_04_checks_shift.rst``
     - ``snowpack_trg``
     - Flow check in shift
     - partition reset pins bounded by set_max_delay no longer fail the
       check; a copy without the bound still fails
   * - ``checks_01_scan_four_state.rst``
     - both
     - Scan shift and four-state simulation
     - every chain of both routed netlists shifts whole; no unknown control
       output after reset; both fail on a bad input
