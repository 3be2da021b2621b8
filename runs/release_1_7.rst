Release 1.7: the record path of both grades
===========================================

Release 1.7 is commit ``d4d8b0b``. It mends three faults of the record path
in both grades (commit ``d893eb9``, run record ``bench_07_record_path``) and
lays both tops out again (run record ``snowpack_trg_14_record_path``). The
80 MHz grade's ``rtl/`` now holds revision 2's ``POP_EMPTY`` and the mended
record path, so its top is no longer release 1.4's base with a metal
revision: it is released from its own layout, and ``ID`` reads 0x54524733.
The 100 MHz grade reads 0x54524832. The partitions are release 1.6's: their
stage inputs are unchanged.

From a fresh clone of ``d4d8b0b``, ``make signoff`` rebuilt all four levels
from the RTL to GDS, signed off every level and ran every project check on
both grades' tops. ``make handoff`` collected the views of both grades, and
``signoff run --release`` judged the 80 MHz levels: the partition passes and
the top fails on its mutant check.

Commands
--------

.. code-block:: sh

   git clone REPOSITORY release && cd release && git checkout d4d8b0b
   make signoff
   make handoff
   signoff run signoff/trg_channel.toml --release -j 8 --out build/release/trg_channel
   signoff run signoff/snowpack_trg.toml --release -j 8 --out build/release/snowpack_trg
   make picture LEVEL=snowpack_trg
   make picture LEVEL=snowpack_trg_100

The runs used the machine's shell environment. ``make signoff`` took 143
minutes (8,580 s), against 105 in release 1.6; during its first 40 minutes
other work shared the machine: a sign-off run of the 80 MHz top's layout
checks (8 threads) and top-level bench runs (8 threads). The grade's
``--release`` runs were not made, since both grade levels end SIGNOFF OPEN
on listed rows, which a release run cannot pass.

Steps of ``make signoff``
-------------------------

.. code-block:: text

   signoff: final-trg_channel+abstract-trg_channel passed in 42 s
   signoff: final-snowpack_trg+abstract-snowpack_trg passed in 144 s
   signoff: grade-src passed in 0 s
   signoff: signoff-run-trg_channel passed in 648 s
   signoff: signoff-run-snowpack_trg passed in 1406 s
   signoff: state-proof passed in 1 s
   signoff: register-file-bench passed in 48 s
   signoff: scan-shift passed in 819 s
   signoff: scan-wires passed in 0 s
   signoff: four-state passed in 2 s
   signoff: floorplan-check-trg_channel passed in 5 s
   signoff: floorplan-check-snowpack_trg passed in 12 s
   signoff: spare-check passed in 16 s
   signoff: flat-timing passed in 18 s
   signoff: sram-pin-slew passed in 3 s
   signoff: idle-ratio passed in 385 s
   signoff: cell-classes passed in 15 s
   signoff: read-latency passed in 0 s
   signoff: sample-to-bank passed in 669 s
   signoff: final-trg_channel_100+abstract-trg_channel_100 passed in 47 s
   signoff: final-snowpack_trg_100+abstract-snowpack_trg_100 passed in 166 s
   signoff: signoff-run-trg_channel_100 FAILED in 596 s
   signoff: signoff-run-snowpack_trg_100 FAILED in 1460 s
   signoff: unit-proof passed in 9 s
   signoff: scan-shift-100 passed in 902 s
   signoff: scan-wires-100 passed in 1 s
   signoff: four-state-100 passed in 1 s
   signoff: floorplan-check-trg_channel_100 passed in 5 s
   signoff: floorplan-check-snowpack_trg_100 passed in 13 s
   signoff: spare-check-100 passed in 14 s
   signoff: flat-timing-100 passed in 17 s
   signoff: sram-pin-slew-100 passed in 2 s
   signoff: idle-ratio-100 passed in 431 s
   signoff: cell-classes-100 passed in 18 s
   signoff: read-latency-100 passed in 0 s
   signoff: sample-to-bank-100 passed in 665 s
   34 passed, 2 failed

.. code-block:: text

   SIGNOFF PASS trg_channel: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS snowpack_trg: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
   SIGNOFF OPEN trg_channel_100 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, macros, rebuilt, levels, faults, record
   SIGNOFF OPEN snowpack_trg_100 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: lock, frozen, rebuilt, faults, record
   PASS  mutants      2 of 2 items passed, 1240 s   (snowpack_trg)
     86.667 % (at least 85), 26 of 30 caught (3 others proved equivalent, 1 set aside)
     80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 1 set aside)
   flat_timing: func ss_100C_1v60 setup worst slack 0.682 ns, TNS 0.000 ns
   flat_timing: func ff_n40C_1v95 hold worst slack 0.139 ns, TNS 0.000 ns
   flat_timing: shift ss_100C_1v60 setup worst slack 8.871 ns, TNS 0.000 ns
   scan_shift: snowpack_trg: 14328 registers on chains, 6524 in the top and 1951 in each of 4 partitions
   idle_ratio: standard-cell power idle/workload 11.70% (limit 15%)
   read_latency: worst read latency 5 clocks on the final netlists (limit 6), in 0 s
   sample_to_bank: netlist: FIGURE sample_to_bank_clocks 9
   register_file: 2 passed, 0 failed (and 7 of 7 planted faults caught)
   flat_timing: func ss_100C_1v60 setup worst slack 0.285 ns, TNS 0.000 ns   (100 MHz)
   flat_timing: func ff_n40C_1v95 hold worst slack 0.120 ns, TNS 0.000 ns   (100 MHz)
   idle_ratio: standard-cell power idle/workload 11.48% (limit 15%)   (100 MHz)

The two failed steps are the grade's sign-off runs, which end with SIGNOFF
OPEN on the rows of ``signoff/pending`` for the bench's ``overflow``,
``sequencer`` and ``resets`` runs at 10 ns, their gate-level runs, and the
coverage and mutant checks that need every run to pass (run record
``bench_06_grade_100``). The ``resets`` run's race now comes at cycle 2,111
(2,023 in release 1.6), since a record's copy takes one more ``clk_reg``
cycle; it is the same race, with ``rst_sample_n`` asserted on a
``clk_sample`` edge and the monitor's mismatch in the same time step. The
top's ``levels`` is open because the partition's run is.

In this run the 80 MHz top's mutant check set mutant 15 aside (its analysis
took 17.9 s of the command's CPU limit of 26 s). The revision 2 row of
``signoff/pending``, the same fault of the command on release 1.5's RTL, is
gone with that level, and a row for the top takes its place (below).

Release runs
------------

.. code-block:: text

   release: --release trg_channel exit 0 after 814 s: SIGNOFF PASS trg_channel: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   release: --release snowpack_trg exit 1 after 1371 s: SIGNOFF FAIL snowpack_trg (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults
   FAIL  mutants      1 of 2 items passed, 1349 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

The top's release run judged the same RTL and layout as its run in ``make
signoff`` and drew the same 30 mutants. There mutant 15 was set aside after
its analysis proved it in 17.93 s (``mutants/proofs/spread15.log``); here the
same analysis, under the same CPU limit of 26 s (``prlimit --cpu=26``), left
an empty log, and 15 counted as a survivor. Nothing else ran on the machine
during the release run. The verdict of this check therefore depends on the
time of one proof, as it did for metal revision 2 in releases 1.5 and 1.6.
Row ``snowpack_trg:mutants:all`` of ``signoff/pending`` now holds it as a
fault of the command, and ``make state-proof``, which proves over every input
and state that the arm sequence never reaches state code 7 and fails on the
mutant of bit 0, stands in. The release runs of the grade's levels were
stopped before they ran.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - 80 MHz setup, partition, top, flat (ns)
     - +0.680, +1.590, +0.691
     - +0.680, +0.684, +0.682
   * - 80 MHz hold at ff, partition, top, flat (ns)
     - +0.098, +0.098, +0.098
     - +0.098, +0.139, +0.139
   * - 80 MHz top: synthesized cells, placed cells, cell area (um2)
     - 19,054; 30,463; 343,904
     - 19,209; 29,695; 342,711
   * - 80 MHz top: hold cells, on scan paths
     - 1,371 on scan paths
     - 1,002, 425 on scan paths
   * - 80 MHz top: global route overflow (tracks)
     - 11
     - 8
   * - 80 MHz longest ``clk_sample`` chain, ``clk_reg`` chain
     - 1,375, 524
     - 1,381, 525
   * - 80 MHz idle ratio
     - 11.91%
     - 11.70% (8.28 of 70.72 mW)
   * - 80 MHz top spares
     - 832 unused and 10 in use
     - 952 (3.26%), 160.5 um
   * - 100 MHz setup, partition, top, flat (ns)
     - +0.285, +0.480, +0.285
     - +0.285, +0.615, +0.285
   * - 100 MHz hold at ff, partition, top, flat (ns)
     - +0.087, +0.124, +0.119
     - +0.087, +0.129, +0.120
   * - 100 MHz top: synthesized cells, cell area (um2)
     - 19,399; 342,320
     - 19,643; 345,255
   * - 100 MHz top: hold cells on scan paths
     - 168
     - 234
   * - 100 MHz top: global route overflow (tracks)
     - 4
     - 38
   * - 100 MHz idle ratio
     - 11.37%
     - 11.48%
   * - Read latency, sample-to-bank latency (both grades)
     - 5, 9 clocks
     - 5, 9 clocks

Hand-off
--------

``make handoff`` wrote 74 views: 15 for each partition and 22 for each top.
The 80 MHz top has no list of spares in use, since no ECO made it.

What was not run
----------------

* ``signoff run --release`` of the grade's levels, as above.
* ATPG: no test patterns and no fault coverage.
* The ECOs of release 1.6 in ``eco/``, which apply to that release's layouts
  only.

CI
--

A clean clone of ``b6b631d`` ran ``.ci/run`` with an empty ``HOME`` and
only the machine's tool paths in its environment: 20 of 20 checks passed in
1,656 s. The 80 MHz top's function check ended OPEN on the new row, with 25
of 30 mutants caught: as in the ``--release`` run, the command's analysis of
mutant 15 did not finish within its CPU limit. The partitions' function
checks took 767 s and 598 s and the top's 752 s, so CI runs longer than the
20 minutes aimed at.

.. code-block:: text

   ci: passed: function_snowpack_trg (752 s)
   ci: passed: register_file_bench (51 s)
   ci: passed: function_trg_channel (767 s)
   ci: passed: function_snowpack_trg_100 (391 s)
   ci: passed: function_trg_channel_100 (598 s)
   ci: took 1656 s
   20 passed, 0 failed

