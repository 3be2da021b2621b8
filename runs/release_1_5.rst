Release 1.5: metal revision 2
=============================

Release 1.5 is commit ``5b64217``. Its top is metal revision 2 of release
1.4's top, the first change of function in metal alone: a ``POP`` that finds
no record sets ``POP_EMPTY`` (``STATUS`` bit 7) and ``ERROR``, and ``ID``
reads 0x54524732. The base layers are release 1.4's, cell for cell, and the
partition is unchanged. The trials behind the change are in run record
``snowpack_trg_13_revision_2``.

From a fresh clone of ``5b64217``, with the locked limits beside the clone,
``make signoff`` rebuilt both levels from the RTL to GDS, checked the base
top's digest, made the ECO, signed off the partition, the base top and the
released top, and ran every project check on the released top. ``make
handoff`` collected the views, with the top's from the ECO, and ``signoff run
--release`` judged the partition, the base top and the released top.

Commands
--------

.. code-block:: sh

   git clone REPOSITORY release && cd release && git checkout 5b64217
   make signoff
   make handoff
   signoff run signoff/trg_channel.toml --release -j 8 --out build/release_trg_channel
   signoff run signoff/snowpack_trg.toml --release -j 8 --out build/release_snowpack_trg
   signoff run signoff/snowpack_trg_revision_2.toml --release -j 8 --out build/release_snowpack_trg_revision_2
   make picture LEVEL=snowpack_trg PICTURE_LAYOUT=build/snowpack_trg/eco/revision_2/snowpack_trg.def

The runs used the machine's shell environment, and nothing else ran on the
machine. ``make signoff`` took 54 minutes.

Steps of ``make signoff``
-------------------------

.. code-block:: text

   signoff: final-trg_channel+abstract-trg_channel passed in 28 s
   signoff: final-snowpack_trg+abstract-snowpack_trg passed in 88 s
   signoff: signoff-run-trg_channel passed in 403 s
   signoff: signoff-run-snowpack_trg passed in 892 s
   signoff: base-digest passed in 1 s
   signoff: release-eco passed in 36 s
   signoff: signoff-run-snowpack_trg_revision_2 FAILED in 783 s
   signoff: state-proof passed in 0 s
   signoff: scan-shift passed in 448 s
   signoff: scan-wires passed in 1 s
   signoff: four-state passed in 1 s
   signoff: floorplan-check-trg_channel passed in 3 s
   signoff: floorplan-check-snowpack_trg passed in 13 s
   signoff: spare-check passed in 12 s
   signoff: flat-timing passed in 10 s
   signoff: sram-pin-slew passed in 1 s
   signoff: idle-ratio passed in 157 s
   signoff: cell-classes passed in 8 s
   signoff: read-latency passed in 1 s
   signoff: sample-to-bank passed in 420 s
   19 passed, 1 failed

.. code-block:: text

   SIGNOFF PASS trg_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
   SIGNOFF PASS snowpack_trg: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF OPEN snowpack_trg_revision_2 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, faults, record
   OPEN  mutants      1 of 2 items passed, 736 s
       fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent) [open: tool: ...]
   def_digest: PASS, equal to eco/revision_2/base_digest.txt
   base-digest: PASS, and a moved cell was caught
   eco: 10 spare cells used
   eco: 28 nets with changed pins, 0 to reroute, 16 wires removed (2.7 s)
   eco: detailed route done with 0 violations (3.8 s)
   eco: done in 4.1 s
   state-proof: PASS, and the mutant that state 2 reaches was caught
   scan_shift: trace: snowpack_trg: 14266 registers on 11 chains, 14266 in the design (1 of them spare flops in use) besides 143 spare flops
   scan_shift: trace: snowpack_trg: spare_c46_flop: spare in use (POP_EMPTY register), on chain 10
   scan_shift: snowpack_trg: chain 10 length 524 as in the table
   spare_check: PASS: 10 spares in use, each as listed and wired off the spare wiring
   spare_check: PASS: 832 unused spares of 29935 placed cells (29093 logic, 10 spares in use), 2.78%, at least 1%
   spare_check: PASS: farthest logic cell load_slew8970 is 161.4 um from cluster c11, within 200 um
   flat-timing: PASS in every mode and corner
   sram_pin_slew: worst data pin banks[0].u_bank.u_sram/din0[20] 0.372 ns rise, ... limit 0.500 ns, margin 0.128 ns
   idle_ratio: standard-cell power idle/workload 11.91% (limit 15%)
   cell_classes: workload: 10 spare cells in use in a class of their own
   read_latency: worst read latency 5 clocks on the final netlists (limit 6), in 1 s
   sample_to_bank: netlist: FIGURE sample_to_bank_clocks 9

The one failed step is the released top's sign-off run, which ends with
SIGNOFF OPEN and not SIGNOFF PASS. Every check of it passed but the mutant
check, which stays open in ``signoff/pending`` as a ``tool:`` row: the
command's proof of mutant 15 does not finish within its CPU limit of 20 s on
revision 2's RTL, the same proof without the limit finds the mutant
equivalent after 610 s, and ``make state-proof`` proves that no input reaches
the state that the mutant changes (run record ``snowpack_trg_13_revision_2``).
The bench of revision 2 passed on the RTL (16 of 16) and on the synthesized
and the released netlists (gatesim 24 of 24). The base top's control draw
left only mutants 91 and 107 this time, since the proof of 103 finished.

The partition's final DEF is byte for byte release 1.4's. The base top's
final DEF has the digest of release 1.4's build in every section (cells with
their places and fill, pins, blockages, grid and signal wires), which
``make base-digest`` compares.

Release bars
------------

.. code-block:: text

   SIGNOFF PASS trg_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS snowpack_trg: 31 passed; not applicable: frozen, rebuilt, faults
   FAIL  mutants      1 of 2 items passed, 754 s
   SIGNOFF FAIL snowpack_trg_revision_2 (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults

The release runs judged the same layouts again, with the lock, the goals and
the record check against ``runs/signoff.csv`` included, and took 399 s, 757 s
and 766 s. The partition and the base top pass. The released top passes
every check but the mutant check, whose open item the release bars do not
allow, so its release run fails: the same 25 of 30, with mutant 15
undecided. Its goals (no cell added, removed, resized or moved) and its
record check pass. The base top's draw left mutants 18, 20, 27 and 32 over
all modules and 91 and 107 in control logic; mutant 15 was not left over.

The layout picture ``runs/snowpack_trg_routed.png`` is drawn from the
revision 2 layout's DEF (``make picture`` with ``PICTURE_LAYOUT``).

Figures at 1.4 and 1.5
----------------------

Both columns come from the release runs, at ss for setup and at ff for hold
unless stated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Sample clock setup, partition, top, flat
     - +0.680, +1.590, +0.691 ns
     - +0.680, +1.590, +0.691 ns
   * - Register clock setup, its own worst path at the top
     - +3.364 ns
     - +2.938 ns (``reg_addr[3]`` to ``reg_rdata[7]`` through the new mux)
   * - Scan shift setup, partition, top, flat
     - +14.10, +9.013, +9.013 ns
     - +14.10, +9.013, +9.013 ns
   * - Longest ``clk_sample`` chain, ``clk_reg`` chain
     - 1,375, 523
     - 1,375, 524
   * - Hold, partition, top, flat
     - +0.098, +0.098, +0.098 ns
     - +0.098, +0.098, +0.098 ns
   * - Worst new path of revision 2
     - 
     - setup +2.938 ns at ss; hold +0.368 ns at ff (``POP_EMPTY`` to
       itself); scan hop from ``ERROR`` +1.312 ns of hold at ss
   * - Partition boundary: samples, least hold margins at ff
     - 5.558 of 6.0 ns; scan output 0.056, event mask 0.126, record word
       0.143 ns
     - the same
   * - Port skew, partition, top ``clk_sample``, top ``clk_reg``
     - 0.056, 0.286, 0.012 ns
     - 0.056, 0.286, 0.030 ns (the new flop is a port register, 0.031 ns
       after the mean)
   * - Outline, channels, partition outline and utilization
     - 2,619.32 x 2,021.76 um; 38.08 um; 582.08 x 291.04 um, 54.6%
     - the same
   * - Static IR drop, partition, top
     - 0.0056%, 0.033%
     - 0.0056%, 0.033%
   * - Read latency, recorded rate, sample-to-bank latency
     - 5 clocks, 640 MS/s, 9 clocks at every bank
     - 5 clocks, 640 MS/s, 9 clocks at every bank
   * - Idle ratio
     - 11.90% (8.40 of 70.59 mW)
     - 11.91% (8.41 of 70.60 mW)
   * - Top standard-cell power, workload and idle (cell classes, tt)
     - 21.42, 6.42 mW
     - 21.43, 6.42 mW
   * - Spares at the top, unused share, farthest logic cell
     - 842, 2.81%, 161.4 um
     - 832 unused and 10 in use, 2.78%, 161.4 um
   * - ``ID``
     - 0x54524731
     - 0x54524732
   * - Cells placed, partition and top; synthesized
     - 7,292, 30,463; 5,692, 19,054
     - 7,292, 30,463; 5,692, 19,054 (revision 2's synthesis 19,221)
   * - Cell area, partition and top
     - 86,847, 343,904 um2
     - 86,847, 343,904 um2
   * - Scan wire, top
     - 160,141 um
     - 160,404 um
   * - Global route overflow of the top (main route, after repair)
     - 11, 10 tracks
     - 11, 10 tracks on the same base; the ECO's incremental route put
       antenna jumpers on two nets and rerouted 30

Spares used
-----------

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
   * - ``spare_c46_nand2_0``
     - inverted ``POP`` bit
   * - ``spare_c46_nor2_0``
     - ``POP`` that finds no record
   * - ``spare_c46_a21oi``, ``spare_c46_inv``
     - next state of ``POP_EMPTY``
   * - ``spare_c46_flop``
     - ``POP_EMPTY``, on ``clknet_leaf_6_clk_reg`` and chain 10
   * - ``spare_c46_buf``
     - ``POP_EMPTY`` towards the read data
   * - ``spare_c46_tie`` (``HI``), ``spare_c46_mux2``
     - next state of ``ERROR``
   * - ``spare_c46_nand2_1``
     - inverted ``STATUS`` read
   * - ``spare_c03_mux2``
     - ``STATUS`` bit 7 into the read data

Every connection is in ``eco/README.rst``, and the hand-off's
``snowpack_trg_spares_used.csv`` lists them.

Hand-off
--------

``make handoff`` passed in 8 s. Against release 1.4's hand-off, the top's
LEF, both SDC files, the port budgets and the spare table are byte for byte
the same. The pin order and lane files differ only in the digest of the DEF
in their first line. The partition's LEF, netlist and Liberty views are the
same, and its GDS differs only in the dates that the stream writes.

.. code-block:: text

   trg_channel: trg_channel.gds, .lef, .v, _budgets.txt, _fast.lib, _fast.spef, _func.sdc,
     _pins.txt, _scan_chains.csv, _shift.sdc, _slow.lib, _slow.spef, _spares.csv,
     _typical.lib, _typical.spef
   snowpack_trg: snowpack_trg.gds, .lef, .v, _budgets.txt, _fast.lib, _fast.spef, _func.sdc,
     _idle_power.log, _idle_ratio.log, _lanes.txt, _pins.txt, _read_latency.log,
     _sample_to_bank.log, _scan_chains.csv, _shift.sdc, _slow.lib, _slow.spef,
     _spares.csv, _spares_used.csv, _typical.lib, _typical.spef, _workload.log,
     _workload_power.log

Not run or not met
------------------

* The released top is not signed off: its sign-off run ends with SIGNOFF
  OPEN on the mutant check's ``tool:`` row, and its release run fails on
  that open item.
* The two rows of release 1.4 stay open in ``signoff/pending``: the top's
  global route overflow and its cell area beyond the spares.
* No ATPG was run.
* A partition ECO would not reach the top, which reads the base partition's
  views.
