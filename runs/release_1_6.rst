Release 1.6: the 100 MHz grade
==============================

Release 1.6 is commit ``7139c83``. It adds the 100 MHz grade, levels
``trg_channel_100`` and ``snowpack_trg_100``, beside the 80 MHz grade of
release 1.5, which stays as released: release 1.4's base with metal
revision 2. The grade's runs are in records ``snowpack_trg_100_01`` to
``_04`` and ``bench_06_grade_100``.

From a fresh clone of ``7139c83``, with the locked limits beside the clone,
``make signoff`` rebuilt all four levels from the RTL to GDS, checked the 80
MHz base top's digest, made metal revision 2, signed off every level and
the released top, and ran every project check on both grades' tops. ``make
handoff`` collected the views of both grades, and ``signoff run --release``
judged every configuration.

Commands
--------

.. code-block:: sh

   git clone REPOSITORY release && cd release && git checkout 7139c83
   make signoff
   make handoff
   signoff run signoff/trg_channel.toml --release -j 8 --out build/release_trg_channel
   signoff run signoff/snowpack_trg.toml --release -j 8 --out build/release_snowpack_trg
   signoff run signoff/snowpack_trg_revision_2.toml --release -j 8 --out build/release_snowpack_trg_revision_2
   signoff run signoff/trg_channel_100.toml --release -j 8 --out build/release_trg_channel_100
   signoff run signoff/snowpack_trg_100.toml --release -j 8 --out build/release_snowpack_trg_100
   make picture LEVEL=snowpack_trg PICTURE_LAYOUT=build/snowpack_trg/eco/revision_2/snowpack_trg.def
   make picture LEVEL=snowpack_trg_100

The runs used the machine's shell environment, and nothing else ran on the
machine. ``make signoff`` took 105 minutes (6,318 s): 65 for the 80 MHz
grade's steps (54 in release 1.5, its sign-off runs a little slower this
time) and 41 for the grade's.

A first release run, of commit ``cd4df7d``, stopped at metal revision 2: the
ECO's source copy takes every design description, and the grade's name its
bench copy, which ``make signoff`` wrote only later. Commit ``7139c83`` makes
``release-eco`` write the grade's copy first, and the run was made again.

Steps of ``make signoff``
-------------------------

.. code-block:: text

   signoff: final-trg_channel+abstract-trg_channel passed in 34 s
   signoff: final-snowpack_trg+abstract-snowpack_trg passed in 113 s
   signoff: signoff-run-trg_channel passed in 548 s
   signoff: signoff-run-snowpack_trg passed in 1002 s
   signoff: base-digest passed in 2 s
   signoff: release-eco passed in 40 s
   signoff: signoff-run-snowpack_trg_revision_2 FAILED in 1022 s
   signoff: state-proof passed in 1 s
   signoff: scan-shift passed in 511 s
   signoff: scan-wires passed in 1 s
   signoff: four-state passed in 1 s
   signoff: floorplan-check-trg_channel passed in 3 s
   signoff: floorplan-check-snowpack_trg passed in 14 s
   signoff: spare-check passed in 12 s
   signoff: flat-timing passed in 9 s
   signoff: sram-pin-slew passed in 2 s
   signoff: idle-ratio passed in 182 s
   signoff: cell-classes passed in 10 s
   signoff: read-latency passed in 0 s
   signoff: sample-to-bank passed in 373 s
   signoff: grade-src passed in 0 s
   signoff: final-trg_channel_100+abstract-trg_channel_100 passed in 26 s
   signoff: final-snowpack_trg_100+abstract-snowpack_trg_100 passed in 86 s
   signoff: signoff-run-trg_channel_100 FAILED in 363 s
   signoff: signoff-run-snowpack_trg_100 FAILED in 874 s
   signoff: unit-proof passed in 4 s
   signoff: eco-trial-100 passed in 85 s
   signoff: scan-shift-100 passed in 466 s
   signoff: scan-wires-100 passed in 0 s
   signoff: four-state-100 passed in 1 s
   signoff: floorplan-check-trg_channel_100 passed in 2 s
   signoff: floorplan-check-snowpack_trg_100 passed in 7 s
   signoff: spare-check-100 passed in 7 s
   signoff: flat-timing-100 passed in 9 s
   signoff: sram-pin-slew-100 passed in 1 s
   signoff: idle-ratio-100 passed in 147 s
   signoff: cell-classes-100 passed in 8 s
   signoff: read-latency-100 passed in 0 s
   signoff: sample-to-bank-100 passed in 352 s
   36 passed, 3 failed

.. code-block:: text

   SIGNOFF PASS trg_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS snowpack_trg: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN snowpack_trg_revision_2 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
   SIGNOFF OPEN trg_channel_100 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF OPEN snowpack_trg_100 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, rebuilt, faults, record
   def_digest: PASS, equal to eco/revision_2/base_digest.txt
   base-digest: PASS, and a moved cell was caught
   unit-proof: PASS, and the swapped distance lane was caught
   eco-trial-100: cells added, removed, resized and moved: 0 0 0 0 ; nets rerouted: 2
   flat_timing: func ss_100C_1v60 setup worst slack 0.285 ns, TNS 0.000 ns
   flat_timing: func ff_n40C_1v95 hold worst slack 0.119 ns, TNS 0.000 ns
   flat_timing: shift ss_100C_1v60 setup worst slack 6.528 ns, TNS 0.000 ns
   scan_shift: trace: snowpack_trg_100: 14392 registers on 11 chains, 14392 in the design besides 149 spare flops
   idle_ratio: standard-cell power idle/workload 11.37% (limit 15%)
   read_latency: worst read latency 5 clocks on the final netlists (limit 6), in 0 s
   sample_to_bank: netlist: FIGURE sample_to_bank_clocks 9
   sram_pin_slew: worst data pin banks[4].u_bank.u_sram/csb1 0.390 ns rise, ... limit 0.500 ns, margin 0.110 ns

The three failed steps are sign-off runs that end with SIGNOFF OPEN, not
SIGNOFF PASS, each on rows of ``signoff/pending``:

* metal revision 2's top, on its mutant check, as in release 1.5: the
  command's proof of mutant 15 does not finish within its CPU limit of 20 s
  on revision 2's RTL (the same 25 of 30);
* the grade's partition and top, on the bench's ``overflow``, ``sequencer``
  and ``resets`` runs at 10 ns, their gate-level runs, and the coverage and
  mutant checks that need every run to pass (run record
  ``bench_06_grade_100``); the top's ``levels`` is open because the
  partition's run is.

Every check that judges the grade's layouts, timing, equivalence, power,
DRC and LVS passed, and so did every project check on the grade's top.

The 80 MHz grade repeats release 1.5: the same verdicts, the base top's DEF
digest equal to release 1.4's, the partition SIGNOFF PASS (setup +0.680 ns,
hold +0.098 ns), the base top SIGNOFF PASS (+1.590 ns, +0.098 ns), and the
project checks of its released top with release 1.5's figures (idle ratio
11.91%, chains of 1,375 and 524, read latency 5, sample-to-bank 9). The
grade's figures equal those of record ``snowpack_trg_100_04_signoff``.

Release bars
------------

.. code-block:: text

   SIGNOFF PASS trg_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS snowpack_trg: 31 passed; not applicable: frozen, rebuilt, faults
   FAIL  mutants      1 of 2 items passed, 778 s
   SIGNOFF FAIL snowpack_trg_revision_2 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults
   SIGNOFF FAIL trg_channel_100 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL snowpack_trg_100 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: frozen, rebuilt, faults

The release runs judged the same layouts again, with the lock, the goals and
the record check against ``runs/signoff.csv`` included, and took 368, 799,
852, 375 and 745 s. The 80 MHz partition and base top pass. Metal revision
2's top fails on its mutant check, as in release 1.5 (25 of 30, with mutant
15 undecided within the CPU limit). Both grade levels fail on the open items
that the release bars do not allow: the bench's three runs at 10 ns, their
gate-level runs, coverage and mutants, and at the top ``levels``. Their lock,
goals and record checks pass, as do all their other checks.

Hand-off
--------

``make handoff`` passed in 15 s and wrote 75 files, the views of every level
of both grades:

* ``trg_channel/`` and ``trg_channel_100/``: ``LEVEL.gds``, ``.lef``,
  ``.v``, ``_slow.lib``, ``_typical.lib``, ``_fast.lib``, ``_slow.spef``,
  ``_typical.spef``, ``_fast.spef``, ``_func.sdc``, ``_shift.sdc``,
  ``_budgets.txt``, ``_pins.txt``, ``_scan_chains.csv``, ``_spares.csv``;
* ``snowpack_trg/`` and ``snowpack_trg_100/``: the same, with
  ``_lanes.txt``, ``_idle_ratio.log``, ``_idle_power.log``,
  ``_workload_power.log``, ``_workload.log``, ``_read_latency.log`` and
  ``_sample_to_bank.log``; the 80 MHz top's from metal revision 2, with its
  ``_spares_used.csv``.

Not run or failed
-----------------

* The grade's levels are not signed off, and their release runs fail, on
  the open items above. No RTL change can make the three bench runs pass
  with the locked cases at 2:1.
* The grade top's global route ends with 4 tracks of overflow
  (``signoff/pending``, row ``top_100_global_route``); detailed routing is
  clean.
* Metal revision 2's top is not signed off, as in release 1.5.
* No ATPG was run on either grade.
