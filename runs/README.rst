Run records
===========

Each run that decided something about a level has a record here, with its
inputs, results and what it left unchecked. You repeat a run with the make
target that its record names. Timing is at ss (1.60 V, 100 C) with 5% OCV
derates and the specification's uncertainty for setup, and at ff for hold, in
func. An empty cell was not measured in that run. Overflow is the global
router's, and DRC counts the detailed router's violations; the sign-off
command's deck results are in the records.

``signoff.csv`` is written by the sign-off command's ``--record`` option in
the whole runs that ``make signoff`` starts, one row for each figure of each
level, and is committed with the record of that run.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS at ss (ns)
     - TNS (ns)
     - Hold at ff (ns)
     - Overflow (tracks)
     - DRC (router)
     - Cell area (um2)
     - Result
   * - ``trg_channel_01_synthesis.rst``
     - trg_channel
     - Synthesis
     - 
     - 
     - 
     - 
     - 
     - 64,118 (cells)
     - 5,726 cells; outline 505.92 x 252.96 um for 52%
   * - ``trg_channel_02_placement.rst``
     - trg_channel
     - Placement
     - +0.655
     - 0
     - 
     - 
     - 
     - 
     - 64.5% placed; checks and equivalence pass
   * - ``trg_channel_03_cts_grt.rst``
     - trg_channel
     - Global route
     - +0.672
     - 0
     - +0.103
     - 0
     - 
     - 
     - views for an early top
   * - ``trg_channel_04_ci_flow_fault.rst``
     - trg_channel
     - Flow check
     - 
     - 
     - 
     - 
     - 
     - 
     - fails as it must on a constraint that matches nothing
   * - ``trg_channel_05_route_signoff.rst``
     - trg_channel
     - GDS
     - +0.656
     - 0
     - +0.099
     - 0
     - 0
     - 82,158
     - 68.3% of the core; timing, layout, decks, logic pass
   * - ``trg_channel_06_outline_outputs.rst``
     - trg_channel
     - GDS
     - +0.653
     - 0
     - +0.079
     - 1
     - 0
     - 82,605
     - outline 582.08 x 291.04 um from the routed area, 52.1%; outputs sized for the top
   * - ``snowpack_trg_01_floorplan.rst``
     - snowpack_trg
     - Placement
     - 
     - 
     - 
     - 414
     - 
     - 
     - 2432.10 x 2013.60 um die; spine chosen by overflow
   * - ``snowpack_trg_02_placement.rst``
     - snowpack_trg
     - Placement
     - +0.37
     - 0
     - +0.05
     - 414
     - 
     - 
     - floorplan check passes and fails on a moved pin
   * - ``snowpack_trg_03_route_signoff.rst``
     - snowpack_trg
     - GDS
     - -0.898
     - 
     - +0.134
     - 110
     - 0
     - 
     - antenna, electrical and slack fail; DRC and LVS not judged
   * - ``snowpack_trg_04_checks_shift.rst``
     - snowpack_trg
     - Flow check
     - 
     - 
     - 
     - 
     - 
     - 
     - reset pins bounded by set_max_delay pass the check
   * - ``snowpack_trg_05_closure.rst``
     - snowpack_trg
     - GDS
     - +1.124
     - 0
     - +0.117
     - 52
     - 0
     - 398,995
     - 2619.32 x 2013.60 um (1.30:1); antenna, electrical, slack pass; DRC and LVS in the whole run
   * - ``snowpack_trg_06_overflow_trials.rst``
     - snowpack_trg
     - Global route
     - 
     - 
     - 
     - 218; 42
     - 
     - 
     - two floorplan trials from the closure layout; neither reaches zero, the layout is kept
   * - ``snowpack_trg_07_channels_grid.rst``
     - snowpack_trg
     - GDS
     - 
     - 
     - 
     - 65; 27; 6
     - 0
     - 
     - row channels 80, 87 and 80 um, met4 straps every 54.28 um, die 2619.32 x 2021.76 um; 6 tracks left; partial blockages gave 94 and were dropped
   * - ``snowpack_trg_08_partition_pins.rst``
     - both
     - GDS
     - +0.693; +1.222
     - 0
     - +0.094; +0.130
     - 1; 7
     - 0
     - 84,500; 394,740
     - diodes at every partition input, the top's diode rule removed; samples padded inside the partition (5.606 ns against 6.0); clock slew step after routing; one diode an input left one top net needing two diodes, so two an input
   * - ``snowpack_trg_09_slew_limit.rst``
     - snowpack_trg
     - GDS (trials); sign-off groups on the chosen layout
     - +0.537 (sign-off, ss)
     - 0
     - +0.136 (sign-off, ff)
     - 6 (chosen); 1 to 456 in trials
     - 0
     - 397,883 (0.5 ns) to 323,371 (1.5 ns); 332,000 at 1.0 ns
     - design-wide limit 1.0 ns, SRAM inputs held at 0.5 ns at the pin; half the slew buffers gone; regions beside the banks overflowed more, a 120 um mouth blockage less; signal drivers over 70% of the limit sized after routing
   * - ``snowpack_trg_10_capture_clock_tree.rst``
     - snowpack_trg
     - GDS (trials)
     - 
     - 
     - 
     - 
     - 
     - 
     - capture gates moved up the tree, record-bit hold cells 569 to 166 under the port skew bound; tree skew bounded at 0.3 ns, about 40% fewer tree cells; no clock gate left on in idle
   * - ``size_01_record_depth.rst``
     - both
     - Synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - RECORD_DEPTH 24; about 60,100 placed cells
   * - ``checks_01_scan_four_state.rst``
     - both
     - Own checks
     - 
     - 
     - 
     - 
     - 
     - 
     - scan shift and four-state pass, and fail on a bad input
   * - ``checks_02_idle_ratio_read_latency.rst``
     - both
     - Own checks
     - 
     - 
     - 
     - 
     - 
     - 
     - idle ratio 18.47% on the layouts of snowpack_trg_03 (fails); read latency 5 clocks
   * - ``checks_03_flat_timing.rst``
     - both
     - Own checks
     - 
     - 
     - 
     - 
     - 
     - 
     - flat timing passes on the layouts of snowpack_trg_03; fails on a bad input
   * - ``bench_01_mutants_coverage.rst``
     - both
     - Bench
     - 
     - 
     - 
     - 
     - 
     - 
     - top mutants 21 to 26 of 30, partition 27 of 30; coverage 100% of lines at both levels
   * - ``bench_02_mutant_draw.rst``
     - snowpack_trg
     - Bench
     - 
     - 
     - 
     - 
     - 
     - 
     - top draw 25 of 30 with fifteen threads, 26 of 30 with eight; the landing checks pin eight
   * - ``signoff_01_whole_runs.rst``
     - both
     - Sign-off
     - +0.653; +1.753
     - 0
     - +0.079; +0.129
     - 65
     - 0
     - 82,605; 401,914
     - SIGNOFF PASS at both levels on the layouts of 4fc2054, after an antenna fix at the top
   * - ``checks_04_final_layouts.rst``
     - both
     - Own checks
     - +1.238 (flat)
     - 0
     - +0.113 (flat)
     - 
     - 
     - 
     - four-state on the netlists found scan outputs unknown; fixed; every own check passes; idle ratio 11.59%
   * - ``signoff_02_clean_run.rst``
     - both
     - Sign-off
     - +0.653; +1.380; +1.238 (flat)
     - 0
     - +0.079; +0.126; +0.107 (flat)
     - 6
     - 0
     - 82,605; 396,386
     - ``make signoff`` from a clean checkout of 4d80295: SIGNOFF PASS at both levels and every own check passes; idle ratio 11.76%
   * - ``bench_03_control_survivors.rst``
     - both
     - Bench
     - 
     - 
     - 
     - 
     - 
     - 
     - no control-logic survivor (top 91, 102, 107; partition 95, 104, 111) can be reached by a legal input; reasons written
   * - ``bench_04_review_cases.rst``
     - snowpack_trg
     - Bench
     - 
     - 
     - 
     - 
     - 
     - 
     - S3 to S5 added to the resets, maps and control runs and pass; bench build from about 5 to 2 minutes
   * - ``checks_05_cell_classes_sram_slew.rst``
     - snowpack_trg
     - Own checks
     - 
     - 
     - 
     - 
     - 
     - 
     - cell class report and SRAM pin slew check on release 1.1; both fail on a bad input
   * - ``ci_01_landing_time.rst``
     - both
     - CI
     - 
     - 
     - 
     - 
     - 
     - 
     - landing checks in three lanes: 1,687 s to 407 s, same checks and verdicts
   * - ``release_1_0.rst``
     - both
     - Sign-off and release
     - +0.620; +1.668; +1.033 (flat)
     - 0
     - +0.071; +0.134; +0.123 (flat)
     - 4; 10
     - 0
     - 82,833; 393,610
     - ``make signoff`` from a clean checkout of 7c57173: SIGNOFF PASS at both levels, every own check passes, ``--release`` passes; samples 0.244 ns over the partition's budget; idle ratio 10.91%
   * - ``bench_05_top_mutant_verdict.rst``
     - snowpack_trg
     - Bench
     - 
     - 
     - 
     - 
     - 
     - 
     - the top's draw meets its bar only when the proof of mutant 15 finishes (7 to 15 s of 26); passed at 8, 6 and 14 threads; no survivor reachable
   * - ``release_1_1.rst``
     - both
     - Sign-off and release
     - +0.687; +2.023; +0.715 (flat)
     - 0
     - +0.094; +0.130; +0.130 (flat)
     - 0; 1
     - 0
     - 84,939; 397,883
     - ``make signoff`` from a clean checkout of d1d7132: SIGNOFF PASS at both levels, every own check passes, ``--release`` passes; every partition interface within its budget; idle ratio 11.07%
   * - ``release_1_2.rst``
     - both
     - Sign-off and release
     - +0.687; +0.537; +0.537 (flat)
     - 0
     - +0.094; +0.136; +0.119 (flat)
     - 0; 6
     - 0
     - 84,939; 333,845
     - ``make signoff`` from a clean checkout of a4a9337: SIGNOFF PASS at both levels, every own check passes, ``--release`` passes; top cell area -16%, top workload power -7.8% (21.74 mW); record-word hold margin 0.111 ns; idle ratio 11.84%
   * - ``snowpack_trg_11_scan_balance.rst``
     - snowpack_trg
     - GDS (trials)
     - +0.515
     - 0
     - +0.121
     - 9
     - 0
     - 328,425 (by class)
     - ten ``clk_sample`` chains of 1,371 to 1,375 registers (longest 2,969 before); every scan join and boundary positive; deeper mouth blockages overflowed more
   * - ``release_1_3.rst``
     - both
     - Sign-off and release
     - +0.687; +0.515; +0.514 (flat)
     - 0
     - +0.094; +0.121; +0.121 (flat)
     - 0; 9
     - 0
     - 84,939; 329,960
     - ``make signoff`` from a clean checkout of d75bdc3: SIGNOFF PASS at both levels, every own check passes, ``--release`` passes; longest ``clk_sample`` chain 1,375 (2,969); top cell area -1.2%, workload power -0.4%; idle ratio 11.67%
   * - ``snowpack_trg_12_spares_eco.rst``
     - both
     - GDS (trials), ECO sign-off
     - +0.680; +1.590
     - 0
     - +0.098; +0.098
     - 0; 11
     - 0
     - 86,847; 343,904
     - spares at both levels (198; 842), made after the clock tree in the gaps between placed cells; revision field of four tie cells; ECO stage trial: frozen passes with 0 cells added, removed, resized or moved and 2 nets rerouted; top area without spares 337,594
   * - ``release_1_4.rst``
     - both
     - Sign-off and release
     - +0.680; +1.590; +0.691 (flat)
     - 0
     - +0.098; +0.098; +0.098 (flat)
     - 0; 11
     - 0
     - 86,847; 343,904
     - ``make signoff`` from a clean checkout of 137cf52: SIGNOFF PASS at both levels, every own check passes, ``--release`` passes; spares 198 a partition and 842 at the top; ``ID`` 0x54524731; idle ratio 11.90%; top area beyond spares and overflow above 1.3's, both listed in ``signoff/pending``
   * - ``snowpack_trg_13_revision_2.rst``
     - snowpack_trg
     - ECO of metal revision 2 on release 1.4's top, sign-off
     - +1.590
     - 0
     - +0.098
     - 11 (base)
     - 0
     - 343,904
     - ten spares of clusters c46 and c03 make ``POP_EMPTY``; the first layout failed the slew limit (1.197 ns on the flop's 533 um net), the spare buffer fixed it; frozen 0 cells added, removed, resized or moved, 30 nets rerouted; ``clk_reg`` own worst +2.938; mutant check open (proof of mutant 15 past the CPU limit, equivalent in 610 s unlimited)
   * - ``release_1_5.rst``
     - both
     - Sign-off and release
     - +0.680; +1.590; +0.691 (flat)
     - 0
     - +0.098; +0.098; +0.098 (flat)
     - 0; 11
     - 0
     - 86,847; 343,904
     - ``make signoff`` from a clean checkout of 5b64217: SIGNOFF PASS for the partition and the base top, SIGNOFF OPEN for the released top (mutants, a ``tool:`` row), every own check passes on the released top; base DEF digest equal to release 1.4's; ``ID`` 0x54524732; idle ratio 11.91%
   * - ``bench_06_grade_100.rst``
     - 100 MHz grade
     - Bench on the RTL, synthesis and final netlists
     - 
     - 
     - 
     - 
     - 
     - 
     - nine of twelve runs pass at 10 ns; ``overflow`` and ``sequencer`` fail at the 2:1 clock ratio for which the locked cases were not made, ``resets`` on a race of the bench at an exact 2:1; each passes at 1.6:1 or with the register clock's phase moved; coverage and mutants need every run and did not run
   * - ``snowpack_trg_100_01_trial_loops.rst``
     - both, 100 MHz
     - Placement (trial and grade)
     - +0.272 and +0.039 (trial); +0.375 and +0.268
     - 0
     - 
     - 
     - 
     - 
     - worst path into the carried state +0.818 to +3.709 by computing the lane events ahead of the comparator registers; sequencer loops from +0.039 to +0.268 by the B lane counts ahead of the mask register; 126 new ``clk_sample`` registers of 258
   * - ``snowpack_trg_100_02_scan_hold.rst``
     - snowpack_trg_100
     - GDS (with and without reorder)
     - 
     - 
     - 
     - 5; 4
     - 0
     - 342,528.5; 340,898.2
     - every hold cell on a scan path sits on a hop between two clock leaves; chains ordered again after the tree in stretches of 64: hops between leaves 3,808 to 1,862, hold cells on scan paths 439 to 168
   * - ``snowpack_trg_100_03_global_route.rst``
     - snowpack_trg_100
     - Global route (attempts)
     - 
     - 
     - 
     - 13 (trial); 4
     - 
     - 
     - three attempts: regions for the write registers at the write channels' mouths (411 tracks and worse), mouth blockages reaching into the spine (4 at 30 um), the crossbar held in the spine (not reached); 4 tracks stay in ``signoff/pending``
   * - ``snowpack_trg_100_04_signoff.rst``
     - both, 100 MHz
     - Sign-off
     - +0.285; +0.480; +0.285 (flat)
     - 0
     - +0.087; +0.124; +0.119 (flat)
     - 0; 4
     - 0
     - 87,959; 342,320
     - SIGNOFF OPEN at both levels (bench runs at 2:1, coverage and mutants); every layout, timing, equivalence and power check passes; every project check passes on the grade's top; idle ratio 11.37%; ECO trial frozen with 0 cells changed
   * - ``ci_02_two_grades.rst``
     - both grades
     - Landing checks
     - 
     - 
     - 
     - 
     - 
     - 
     - CI in three phases so that nothing runs beside the base top's mutant check; 1,033 s on a clean clone of cd4df7d, 19 of 19 passed; the grade's function checks end OPEN on their listed bench runs; 80 MHz stage input hashes held to their record
   * - ``release_1_6.rst``
     - both grades
     - Sign-off and release
     - +0.680; +1.590; +0.691 (flat, 80 MHz); +0.285; +0.480; +0.285 (flat, 100 MHz)
     - 0
     - +0.098; +0.098; +0.098; +0.087; +0.124; +0.119
     - 0; 11; 0; 4
     - 0
     - 86,847; 343,904; 87,959; 342,320
     - ``make signoff`` of both grades from a clean checkout of 7139c83 in 105 minutes: the 80 MHz grade as in release 1.5 (partition and base top SIGNOFF PASS, revision 2 OPEN on mutants, base digest equal); the 100 MHz grade SIGNOFF OPEN at both levels on the bench's runs at 2:1, with every project check passing; ``make handoff`` wrote 75 views of both grades; ``--release`` passes for the 80 MHz partition and base top only
   * - ``bench_07_record_path.rst``
     - both grades
     - Bench
     - 
     - 
     - 
     - 
     - 
     - 
     - the record path's checks in the control run (sessions 14 to 21), the locked ``resets`` run's S3 expectation in the patch, and the register file's bench; each fails on the RTL before the change, and 12 of 12 runs pass at 80 MHz
   * - ``snowpack_trg_14_record_path.rst``
     - both tops
     - Detailed route
     - +0.62; +0.59 (flow)
     - 0
     - 
     - 8; 38
     - 0
     - 
     - both tops laid out again for the record path change; scan chains ordered again after the tree at 80 MHz; overflow at the read channel's mouth moves between 7 and 109 tracks with small changes of the RTL
   * - ``release_1_7.rst``
     - both grades
     - Sign-off and release
     - +0.680; +0.684; +0.682 (flat, 80 MHz); +0.285; +0.615; +0.285 (flat, 100 MHz)
     - 0
     - +0.098; +0.139; +0.139; +0.087; +0.129; +0.120
     - 0; 8; 0; 38
     - 0
     - 86,847; 342,711; 87,959; 345,255
     - ``make signoff`` of both grades from a clean checkout of d4d8b0b in 143 minutes: the 80 MHz partition and top SIGNOFF PASS, with every project check passing; the 100 MHz grade SIGNOFF OPEN at both levels on the bench's runs at 2:1, with every project check passing; ``make handoff`` wrote 74 views; ``--release`` passes for the 80 MHz partition and fails for its top on the mutant check (25 of 30), whose analysis of mutant 15 did not finish within its CPU limit that time; a ``tool:`` row holds it
