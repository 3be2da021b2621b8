# Snowpack-TRG

Snowpack-TRG is the four-channel digital trigger and record buffer of a
handheld oscilloscope's acquisition ASIC, in sky130hd, in two speed grades
of 80 and 100 MHz. Each channel takes 16 eight-bit samples a clock (1.28 or
1.6 GS/s). The hardened channel partition, placed four times, compares with
hysteresis, qualifies edges, glitches, pulse widths and runts, interpolates
the trigger to 1/64 sample and decimates the stream. The top holds the A
then B sequencer, the timebase, a record FIFO of 24 entries, a write crossbar
into eight 512x32 SRAM banks, the read port and the register file. The 80
MHz grade's levels are `trg_channel` and `snowpack_trg`, and the 100 MHz
grade's `trg_channel_100` and `snowpack_trg_100`.

![Routed top level](runs/snowpack_trg_routed.png)

This is release 1.7, commit `d4d8b0b` (run record `release_1_7`); the
commits after it change only documents, run records, pictures,
`runs/signoff.csv` and the reasons in `signoff/pending`. It mends
three faults of the record path in both grades. Records that waited after a
disarm took the channel and positions of a later arm request's settings; a
trigger by delay or count could name a window with a gap after a stop of the
writer; and a sample reset could show a popped record again for one
`clk_reg` cycle. The record FIFO now forms every record from its own copy of
the acquisition's settings, a trigger of any B mode needs the pre-trigger
fill in its own word, and the register side takes the offer toggle only once
it has held for two cycles with the sample side out of reset. A record is
therefore copied one `clk_reg` cycle later than before. The specification's
sections *Record writer*, *Record FIFO* and *Reset and crossings* and the
interface's *Records* give the rules, and run record `bench_07_record_path`
the checks, each of which fails on the RTL before the change.

Both tops were laid out again from their RTL (run record
`snowpack_trg_14_record_path`), and the partitions are release 1.6's. The 80
MHz grade's `rtl/` now holds its current design, revision 2's `POP_EMPTY`
included, and `ID` reads 0x54524733 (revision field 3). The 100 MHz grade
reads 0x54524832 (revision field 2). The ECOs of release 1.6
(`eco/revision_2`, `eco/revision_trial_100` and `eco/reroute_50`), with
their sign-off configurations, stay in `eco/`. They were written for release
1.6's layouts and run only at commit `7139c83`, outside the build and CI.

One `make signoff` from a clean checkout of that commit rebuilt all four
levels to GDS, signed each off whole and ran every project check on both
grades' tops. In that run the 80 MHz partition and top end with SIGNOFF
PASS, and every project check of the 80 MHz top passes. The partition's
`signoff run --release` passes too, but the top's failed on its mutant
check, with 25 of 30 caught against the bar of 26: the command's analysis of
mutant 15, which no input can show, finished within its CPU limit in the
first run (17.9 s of 26 s) and not in the second. That item now stands as a
`tool:` row of `signoff/pending`, with `make state-proof` in its place, so
the 80 MHz top is not signed off: its verdict depends on the time of that
proof. Two target rows of `signoff/pending` for the 80 MHz top, which no
check judges, also stay open (global route overflow and cell area, below).
The 100
MHz grade is not signed off: every check of its layouts, timing,
equivalence and power passes at both levels, and so does every project check
on its top, but three runs of the locked bench (`overflow`, `sequencer` and
`resets`) fail at 10 ns on the RTL and every netlist. The cases were made
for the 80 MHz grade's clock ratio of 1.6:1, and at 2:1 the register port,
which keeps its 20 ns clock and two cycles an access, falls behind their
fixed schedules (the third is a race of the bench at an exact 2:1). The
command's coverage and mutant checks need every run to pass, so they did not
run on the grade. These stand in `signoff/pending`, and both grade levels
end with SIGNOFF OPEN. The figures below come from the release run.

The integration notes for the chip are in `doc/integration.rst`. The tool
layer, with its versions and which tool runs each step, is in `tools/`.

## RTL freeze

The RTL was frozen at commit `5e2616c`. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message. Such changes since: the partition's unused `rec_wide` output was
removed in commit `7d232b9`, after the review of release 1.0 found that
nothing reads it; `ID`'s low four bits became the revision field in commit
`3d7743c`, so that a revision can change in metal; and commit `d893eb9`
mends the record path in both grades for the three faulty cases above, and
brings revision 2's `POP_EMPTY` into `rtl/`.

## Targets of the 80 MHz grade

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sample clock, setup at ss with 5% OCV and 0.4 ns uncertainty | 12.5 ns | partition +0.680 ns; top +0.684 ns; flat +0.682 ns | `release_1_7` |
| Register clock, setup at ss with 0.6 ns uncertainty | 20 ns | +3.780 ns flat, from `reg_addr[3]` to `reg_rdata[3]` | `release_1_7` |
| Scan shift, setup at ss | 50 ns | partition +14.10 ns; top +8.872 ns; flat +8.871 ns | `release_1_7` |
| Longest `clk_sample` scan chain | at most 1,400 registers | 1,381 (the `clk_reg` chain 525); 14,328 registers on the chains | `release_1_7` |
| Hold with 50 ps uncertainty, ss and ff | >= 0 | partition +0.098 ns; top +0.139 ns; flat +0.139 ns, all at ff | `release_1_7` |
| Port budgets (samples 5.0, trigger 6.25, read 5.6, registers 9.0 ns) | as stated | met in both modes at ss and ff | `release_1_7` |
| Partition port budgets | the specification's | every interface within its budget in both modes; flat, into the partitions +4.007 ns of setup at ss and +0.254 ns of hold at ff, out of them +6.961 ns and +0.251 ns | `release_1_7` |
| Skew at port registers | 0.3 ns partition, 0.5 and 0.6 ns top | partition 0.056 ns; top 0.303 ns (`clk_sample`), 0.065 ns (`clk_reg`) | `release_1_7` |
| Top outline | about 1.3:1, at most 5.3 mm2 | 2619.32 x 2021.76 um, 1.30:1 (5.296 mm2) | `release_1_7` |
| Channels between partitions | <= 40 um | 38.08 um (partitions at y 369.92, 699.04, 1,028.16 and 1,357.28 um, 291.04 um tall) | `release_1_7` |
| Partition outline | 2:1 at 52%, 166,000 to 170,000 um2 | 582.08 x 291.04 um (169,409 um2), 54.6% utilized | `release_1_7` |
| Layers | partition met1-met4; top met1-met4, met5 grid | as stated | `release_1_7` |
| Static IR drop | 1% partition, 2% top | partition 0.0056%, top 0.033%, both fed at their top straps (estimate) | `release_1_7` |
| Read latency, any bank | <= 6 clocks | 5 clocks on the final netlists | `release_1_7` |
| Recorded rate, four channels | >= 640 MS/s | 640 MS/s (bench) | `release_1_7` |
| Sample-to-bank latency | equal for every bank | 9 clocks for every bank, map and decimation, on the RTL and the final netlists | `release_1_7` |
| Idle power | <= 15% of full load | 11.70% (8.28 of 70.72 mW of standard-cell power, tt) | `release_1_7` |
| Spare cells | at least 1% of each level's placed cells; a cluster within 100 um (partition) and 200 um (top) of every logic cell | partition 198 (2.85%), farthest logic cell 80.1 um; top 952 (3.26%), 160.5 um | `release_1_7` |
| `ID` | reads the revision | 0x54524733 (bench on the RTL, the synthesis and the final netlist) | `release_1_7` |
| Record FIFO depth | 8 to 24 | 24 | `release_1_7` (chosen in `size_01`) |
| Cells | about 76,000 placed | 58,863 placed (7,292 a partition, 29,695 top, spares included); synthesized 5,692 and 19,209, under the ceilings of 32,000 and 24,000 | `release_1_7` |

## Targets of the 100 MHz grade

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sample clock, setup at ss with 5% OCV and 0.4 ns uncertainty | 10.0 ns | partition +0.285 ns; top +0.615 ns; flat +0.285 ns | `release_1_7` |
| Register clock, setup at ss with 0.6 ns uncertainty | 20 ns | met (in the top's +0.615 ns) | `release_1_7` |
| Scan shift, setup at ss | 50 ns | flat +6.584 ns | `release_1_7` |
| Longest `clk_sample` scan chain | at most 1,400 registers | 1,393; 14,454 registers on the chains | `release_1_7` |
| Hold with 50 ps uncertainty, ss and ff | >= 0 | partition +0.087 ns; top +0.129 ns; flat +0.120 ns, all at ff | `release_1_7` |
| Port budgets (samples 4.0, trigger 5.0, read 4.48, registers 9.0 ns) | as stated | met in both modes at ss and ff | `release_1_7` |
| Partition port budgets | derived at 10 ns (samples 5.0, outputs 7.0, spine inputs 5.5 ns) | met in both modes at ss and ff | `release_1_7` |
| Skew at port registers | 0.3 ns partition, 0.5 and 0.6 ns top | partition 0.022 ns; top 0.249 ns (`clk_sample`), 0.013 ns (`clk_reg`) | `release_1_7` |
| Top outline, ports, pins | release 1.4's | the same outline, ports, pin positions and pin order; channels 38.08 um | `release_1_7` |
| Partition outline | 582.08 x 291.04 um | the same, 55.3% utilized | `release_1_7` |
| Static IR drop, 7.5 mW a bank | 1% partition, 2% top | partition 0.0079%, top 0.042% (estimate) | `release_1_7` |
| Read latency, any bank | 5 clocks (<= 6) | 5 clocks | `release_1_7` |
| Sample-to-bank latency | 9 clocks for every bank | 9 clocks for every bank, map and decimation, on the RTL and the final netlists | `release_1_7` |
| Recorded rate, four channels | >= 800 MS/s | 800 MS/s (bench) | `release_1_7` |
| Idle power | <= 15% of full load | 11.48% (10.09 of 87.89 mW of standard-cell power, tt) | `release_1_7` |
| Spare cells | as the 80 MHz grade | partition 209 (2.93%), 79.6 um; top 898 (3.05%), 160.2 um | `release_1_7` |
| `ID` | reads the revision | 0x54524832 (bench on the RTL, the synthesis and the final netlist) | `release_1_7` |
| Hold cells on scan paths | the cause found and fixed | 234 (168 in release 1.6, 439 before the chains were ordered again) | `release_1_7` |
| Global route of the top | no overflow | 38 tracks (4 in release 1.6); open | `snowpack_trg_14_record_path` |
| Bench, coverage and mutants | every run passes, the bars hold | 9 of 12 runs pass; coverage and mutants not run; open | `bench_06_grade_100`, `release_1_7` |
| Cells | under the ceilings of 32,000 and 24,000 | synthesized 5,905 and 19,643; placed 7,490 a partition and 29,932 at the top | `release_1_7` |

Figures on SRAM paths rest on the SRAM's typical-only timing view, derated by
10%, and are estimates. The idle ratio leaves out glitch power. The top holds
every net to a transition of 1.0 ns and every SRAM input to 0.5 ns at ss;
the slowest SRAM input measured 0.350 ns in the 80 MHz top and 0.339 ns in
the 100 MHz top (`make sram-pin-slew`, release run).

## What is open

The 100 MHz grade is not signed off, and neither of its levels' `signoff run
--release` can pass:

- Three runs of the grade's bench fail at 10 ns on the RTL, the synthesis and
  the final netlist: `overflow` (the FIFO never drops in session 3),
  `sequencer` (session 3's arm comes 21 clocks after the case's arm clock)
  and `resets` (the bench's port monitor races its own reset at an exact 2:1
  ratio). Each passes at a clock ratio of 1.6:1, or with the register clock's
  phase moved, on the same RTL. The locked cases fix the sample clocks of
  arm and disarm for the 80 MHz grade's ratio, and the register port keeps
  its fixed two cycles of 20 ns, so no RTL change can meet them. Coverage
  and mutants need every run to pass, so the grade's coverage and mutant bars
  are not measured (run record `bench_06_grade_100`). Passing needs cases
  made for the 2:1 ratio, which the bench lock does not allow. The new checks
  of the record path pass at 10 ns in the control run.
- Global routing of the grade's top ends with 38 tracks of overflow on 36
  gcell edges (4 in release 1.6), at the read channel's mouth, where small
  changes move it by tens of tracks (run record `snowpack_trg_14_record_path`).
  Detailed routing is clean.
- The sequencer's B lane counts have no formal proof against the 80 MHz
  unit, only the bench's runs.

For the 80 MHz top, `signoff/pending` holds three rows:

- The mutant check, as a fault of the command: in `make signoff` it passed
  with 26 of 30 caught over all modules, the bar exactly, and 16 of 20 in
  control logic; in the `--release` run of the same RTL, and in CI on commit
  `b6b631d`, it ended with 25 of 30. Mutant 15 counts only when the
  command's analysis sets it aside within its CPU limit of 26 s, which took
  17.9 s once and did not finish the other two times. `make state-proof` proves that the arm sequence never reaches
  state code 7, which is what the mutant changes. The survivors 18, 20, 27
  and 32 are those of every earlier release, which no legal input can show
  (run record `bench_05_top_mutant_verdict`).
- Global routing of the top ends with 8 tracks of overflow (11 in
  release 1.4), at the read channel's west mouth and the spine beside it.
  The mouth is at capacity, and four versions of the RTL and two settings
  gave 7 to 44 tracks (run record `snowpack_trg_14_record_path`). Detailed
  routing is clean at both levels, and the partition's global route ends with
  none.
- The top's cell area is 342,711 um2 against 329,960 um2 in release 1.3, of
  which the spares are 9,205 um2. Release 1.4 asked for growth of about the
  spares' area alone, and the top is 3,546 um2 beyond it, with the record
  path change's registers in it. Hold cells on scan paths fell from 1,371 to
  425 with the scan chains ordered again after the clock tree.

Also note the following:

- The interface gives the arm, disarm, pop and copy times with one more
  cycle than a simulation shows: a change may reach a synchronizer just
  after the receiving edge, which the one-period bound of the crossing
  allows, so the sample side takes an `ARM`, `DISARM` or `POP` within five
  `clk_sample` cycles and a record is copied within five `clk_reg` cycles
  of its offer (four and four when the first edge captures).
- The top-level bench's case S3 can no longer show by itself that the
  offer toggle came one clock ahead of the sample reset, since the register
  side now ignores that offer; its placement checks and its failure on the
  RTL before the change show it (run record `bench_07_record_path`).
- Every partition input carries two diodes at its pin, which its abstract
  declares, and the top puts no diode of its own on a net to a partition
  pin (run records `snowpack_trg_08_partition_pins` and `release_1_1`).
- A partition ECO does not reach the top, which reads the base partition's
  views.
- The chains are shifted end to end, but no test patterns were generated
  and no fault coverage was measured.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | Specification, interface, design review, integration notes |
| `rtl/` | RTL of the 80 MHz grade: `channel/`, `top/`, and `common/` wrappers of the SRAM, clock gate and synchronizer |
| `rtl_100/` | The 100 MHz grade's own units; its other units are those of `rtl/` |
| `tb/` | Self-checking top-level testbench, as locked |
| `tb_80/`, `tb_100/` | The patches that make each grade's bench from the locked one (`make grade-src`) |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tests/` | Test cases, the register file's bench and the project's check scripts |
| `flow/` | Constraints by level and mode, floorplan, pin, grid, scan and check scripts |
| `eco/` | The ECO stage's notes and the ECOs of release 1.6, which run at commit `7139c83` |
| `tools/` | Synthesis, place-and-route, simulation and equivalence tool layer, with versions (see `tools/README.rst`) |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `runs/` | Run records and their table |

## Use

The project needs the machine's installed tools: the sign-off command
`signoff`, the in-house synthesis, place-and-route, simulation and
equivalence tools named in `tools/README.rst`, OpenROAD-flow-scripts in
`$FLOW_HOME`, Verilator, KLayout and the sky130A kit in `$PDK_ROOT`.

The test command, which CI runs:

    make test

It writes both grades' bench copies (`make grade-src`) and runs the sign-off
command's lock, design, bench, coverage and mutant checks at all four
levels, the state proof of the arm sequence and the register file's bench,
and for each grade's partition its flow through global placement with its
checks, equivalence of that netlist to the RTL, the floorplan and scan check
and the early constraint check; for the 80 MHz grade also the top's
placement and early check. It also compares the input hash of every flow
stage of the 80 MHz levels with `flow/check/frozen_inputs.txt`, so that a
change that reaches those levels by mistake, from the other grade's work,
fails at landing. The checks run in three phases with their thread counts
pinned, so that a run repeats and the lanes stay within the machine's 15
cores: first the 100 MHz grade's function checks and flow beside the 80 MHz
partition's function checks, then the 80 MHz top's function checks alone,
since its mutant proofs must finish within the command's CPU limit, then the
state proof and the register file's bench beside the 80 MHz flows. The
grade's function checks end with SIGNOFF OPEN on their listed bench runs,
which CI accepts, and so does the 80 MHz top's mutant check while its
`tool:` row stands. On a clean checkout of commit `b6b631d` with an empty
`HOME` it passed 20 of 20 checks in 1,656 s, longer than the 20 minutes
aimed at, mostly in the record path case's longer control run under
mutants and gate-level runs (run record `release_1_7`).

A flow stage reruns when the content of its inputs changes: the settings in
the level's `config.mk` and the files they name, the hooks and the scripts
they source, the constraints, the RTL, the partition's views at the top, and
the tool versions. A changed date alone reruns nothing. A stage that reruns
removes its own results and those of every later stage first. What each
stage's hash covers is described in `flow/common/README.rst`, and
`make inputs LEVEL=trg_channel STAGE=place` prints it. You can move the whole
build with `BUILD` on the command line, as in
`make BUILD=/var/cache/snowpack/mk_build final-trg_channel`.

To rebuild every level of both grades and sign it off:

    make signoff

For the 80 MHz grade, this takes the partition to GDS and writes its
abstract views (one session a corner), then does the same for the top. It
writes both grades' bench copies (`make grade-src`), runs the sign-off
command whole on the partition and then on the top (`-j 8`, one run at a
time), proves that the arm sequence never reaches state code 7 (`make
state-proof`) and runs the register file's bench. The project's own checks
then judge the top: the scan shift simulation with its chain trace, the scan
wire report, the four-state simulation, the floorplan check of both levels,
the spare check, the flat timing check, the slew check of the SRAM pins, the
idle power ratio, the top's cell class report, and the read latency and
sample-to-bank latency checks. For the 100 MHz grade it then takes both
grade levels to GDS and their abstracts, signs each off whole, proves the
grade's carried state against the 80 MHz one (`make unit-proof`) and runs
the same project checks on the grade's top (the `-100` targets). Every step
runs even when an earlier one fails. Each step's log goes to
`build/signoff_steps/`, and the run ends with the steps that passed and
failed and exits non-zero if any failed. A sign-off run counts as passed only
on `SIGNOFF PASS`, so `SIGNOFF OPEN` counts as failed. The sign-off
configurations read `build/`, so the sign-off runs refuse any other `BUILD`.
A whole run of both grades took 143 minutes from a clean checkout, with
other work on the machine for part of it (run record `release_1_7`), and is
not part of CI.

To collect the hand-off views after a sign-off:

    make handoff

It writes the views of each level of both grades into `build/handoff/LEVEL/`
and lists them with their sizes. Each level's views come from its own final
layout and sign-off run, and each top's measured figures from its checks:

| View | Files | Source |
| --- | --- | --- |
| Layout | `LEVEL.gds` | `build/LEVEL/final`, with pins on the drawing datatype |
| Abstract | `LEVEL.lef` | `build/LEVEL/abstract` |
| Timing models | `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` | `build/LEVEL/abstract` |
| Netlist | `LEVEL.v` | `build/LEVEL/final`, without taps, fill and decap |
| Parasitics | `LEVEL_slow.spef`, `LEVEL_typical.spef`, `LEVEL_fast.spef` | the sign-off run's `build/signoff/LEVEL/parasitics` (`ss_100C_1v60`, `tt_025C_1v80`, `ff_n40C_1v95`) |
| Spare cells | `LEVEL_spares.csv` | `build/LEVEL/final`, each spare's cluster, master, place and orientation |
| Constraints | `LEVEL_func.sdc`, `LEVEL_shift.sdc` | each mode's constraints read on the final layout and written out whole |
| Port budgets | `LEVEL_budgets.txt` | generated by `flow/common/port_budgets.py` from the two SDC files |
| Pin order | `LEVEL_pins.txt` | generated by `flow/common/pin_order.py` from the final DEF |
| Scan chains | `LEVEL_scan_chains.csv` | written by the scan stitch: each chain's partition chain, own registers, length, first and last register |
| Lane order | `snowpack_trg_lanes.txt` | the check that each partition's sample pins face the top's `smpN` pins in lane order |
| Measured figures | `snowpack_trg_idle_ratio.log`, `_idle_power.log`, `_workload_power.log`, `_read_latency.log`, `_workload.log`, `_sample_to_bank.log` | the sign-off run's checks of the final netlists |

The target fails if a view is missing, if the final layout or the abstract
views are not current with their inputs, or if the sign-off run's report
names a GDS other than the one handed off, since its SPEF would then be of
another layout. It also fails if a report of the top's checks is missing,
older than the final netlists, simulated other netlists or did not pass.
`make handoff-LEVEL` collects one level. The integration notes
(`doc/integration.rst`) describe the views for the chip's integration.

Other targets:

| Target | Does |
| --- | --- |
| `make STEP-LEVEL` | A flow step of a level: `synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `abstract`, `checks`, `timing`, `netlist`, `equivalence`, `def`, `floorplan-check`, `picture` |
| `make signoff` | Every level rebuilt, signed off whole and checked, with a summary |
| `make handoff` | The hand-off views of every level of both grades in `build/handoff/` |
| `make grade-src` | Each grade's bench, model and cases in `build/grade_src/80` and `build/grade_src/100` |
| `make CHECK-100` | A project check of the 100 MHz grade's top: `scan-shift-100`, `scan-wires-100`, `four-state-100`, `spare-check-100`, `flat-timing-100`, `sram-pin-slew-100`, `idle-ratio-100`, `cell-classes-100`, `read-latency-100`, `sample-to-bank-100` |
| `make unit-proof` | Proof of the grade's carried state, with its lane events in front, against the 80 MHz one, and its planted fault |
| `make frozen-inputs` | The 80 MHz levels' stage input hashes against their record, and a planted change (`make frozen-inputs-record` writes the record) |
| `make path-classes LEVEL=...` | The worst setup path of each class of start and end unit, and of each one-clock loop, of a stage (`TIMING_STAGE`, default `3_place`) |
| `make scan-hops LEVEL=...` | Scan hops between clock leaves and the hold cells on scan paths of a stage |
| `make ci-flow` | The partition through global placement, with its checks |
| `make scan-shift` | Shift through every chain of both routed netlists (about 22 minutes) |
| `make four-state` | Four-state simulation through both resets, of the RTL and of the final netlists |
| `make flat-timing` | Flat timing of both levels with extracted parasitics, with the delay outside each partition interface |
| `make sram-pin-slew` | Slew at every SRAM input at ss against the SRAM view's own limit, with the sign-off parasitics |
| `make idle-ratio`, `make read-latency` | Idle power ratio and read latency of the final netlists |
| `make cell-classes` | The top's cells by class (synthesized, repair by net class, hold by end, clock tree, spares, physical), with area and tt power of the workload and idle runs, the clock tree by branch and the clock gates' enables in idle |
| `make sample-to-bank` | Sample-to-bank latency of every bank, map and decimation, on the RTL and the final netlists |
| `make spare-check` | Each level's spares against the 1% and spread targets, their ties, open outputs, masters and places, the spares in use by name and function, and the planted faults |
| `make state-proof` | Proof that the arm sequence never reaches state code 7, and its planted fault |
| `make register-file-bench` | The register file's bench on both grades' files, with the offer toggle and the sample reset indication placed cycles apart, and its planted faults |
| `make eco-rtl`, `make eco-synth`, `make eco LEVEL=... ECO=NAME` | An ECO of `eco/NAME`: its patched source copy, that copy's synthesis, and the routed change as a flow variant (`eco/README.rst`) |
| `tests/run_bench.sh` | Every bench run in Verilator (`--design` for another grade's description) |
