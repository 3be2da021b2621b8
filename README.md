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

This is release 1.6, commit `7139c83` (run record `release_1_6`), which adds
the 100 MHz grade beside the 80 MHz grade of release 1.5. The commits after
it change only documents, run records, `runs/signoff.csv` and pictures. The 80 MHz grade is release 1.5 unchanged: its top
is metal revision 2 of release 1.4's top. Its base layers are release 1.4's
(commit `137cf52`) cell for cell: the frozen sources rebuild that top, whose
final DEF has the same digest as a build of `137cf52`, and the ECO stage
changes only wires and vias on it. In revision 2 a `POP` that finds no record
sets `POP_EMPTY` (`STATUS` bit 7) and `ERROR`, and `ID` reads 0x54524732.
Ten spare cells of two clusters carry the new logic, and the spare flop joins
the ungated `clk_reg` leaf of `ERROR` and scan chain 10. The partition is
unchanged. The specification's section on metal revision 2 describes the
change, `eco/README.rst` maps it onto the spares, and run record
`snowpack_trg_13_revision_2` has the trials.

The 100 MHz grade is a new base on all layers, in the 80 MHz grade's
outline, ports, pin positions and pin order. It carries revision 2's
function, reads `ID` 0x54524831 (metal revision field 1), and runs
`clk_sample` at 10 ns with the port budgets at the same share of the period.
Its own units are in `rtl_100/` and every other unit is the frozen one in
`rtl/`. The comparator stage now resolves each word's lane events ahead of
its registers, so that the carried state's one-clock loop only selects by
the carries, and the sequencer takes its B lane counts ahead of the mask
register. Its top orders each scan chain again after the clock tree, which
takes the hold cells on scan paths from 439 to 168, and its mouth blockages
reach 30 um into the spine, which takes the global route's overflow from 30
tracks to 4. The specification's section on the 100 MHz grade gives its
targets, budgets and changes, and run records `snowpack_trg_100_01` to
`_04` and `bench_06_grade_100` the runs.

The grade is not signed off. Every check of its layouts, timing,
equivalence and power passes at both levels, and so does every project
check on its top, but three runs of the locked bench (`overflow`,
`sequencer` and `resets`) fail at 10 ns, on the RTL and every netlist. The
cases were made for the 80 MHz grade's clock ratio of 1.6:1, and at 2:1 the
register port, which keeps its 20 ns clock and two cycles an access, falls
behind their fixed schedules (the third is a race of the bench at an exact
2:1). The sign-off command's coverage and mutant checks need every run to
pass, so they did not run on the grade. These stand in `signoff/pending`,
and both grade levels end with SIGNOFF OPEN.

One `make signoff` from a clean checkout of that commit, with the locked
limits beside it, rebuilt all four levels to GDS and signed each off whole.
For the 80 MHz grade it made the ECO and ran every project check on the
released top: scan shift with its chain trace (the new
flop on its chain), the scan wire report, four-state simulation, the
floorplan checks, the spare check, flat timing across both levels, the slew
at the SRAM pins, idle ratio, the cell class report, read latency and
sample-to-bank latency. The partition and the base top end with SIGNOFF
PASS, and so do their `signoff run --release` runs. The released top passes
every check of its own sign-off run but the mutant check, which stays open in
`signoff/pending` as a fault of the command: on revision 2's RTL the
command's proof of mutant 15 does not finish within its CPU limit, though the
mutant changes no output (see below). The released top is therefore not
signed off, and its release run fails on that open item. For the 100 MHz
grade the same run made its bench copy, proved its carried state against
the frozen one, tried the ECO stage on its top and ran the same project
checks on its top, which all passed. The figures below come from the
release run, whose figures of both grades equal those of the runs named in
the tables.

The integration notes for the chip are in `doc/integration.rst`. The tool
layer, with its versions and which tool runs each step, is in `tools/`.

## RTL freeze

The RTL is frozen at commit `5e2616c`. From there on an RTL change needs a
reason from a report, a review or a failing test, named in its commit
message. Two such changes have been made since: the partition's unused
`rec_wide` output and its register were removed in commit `7d232b9`, after
the review of release 1.0 found that nothing in the chip reads them, and
`ID`'s low four bits became the metal revision field in commit `3d7743c`,
since a revision change would otherwise have needed base layers. Metal
revision 2 changes no frozen source: its RTL, bench, model and cases are a
patch in `eco/revision_2/` that `make eco-rtl` applies to a copy.

## Targets of the 80 MHz grade

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sample clock, setup at ss with 5% OCV and 0.4 ns uncertainty | 12.5 ns | partition +0.680 ns; top +1.590 ns; flat +0.691 ns | `release_1_5` |
| Register clock, setup at ss with 0.6 ns uncertainty | 20 ns | its own worst path: top +2.938 ns, from `reg_addr[3]` to `reg_rdata[7]` through revision 2's mux (+3.364 ns in release 1.4) | `release_1_5` |
| Scan shift, setup at ss | 50 ns | partition +14.10 ns; top +9.013 ns; flat +9.013 ns | `release_1_5` |
| Longest `clk_sample` scan chain | at most 1,400 registers | 1,375 (ten chains of 1,371 to 1,375; the `clk_reg` chain 524 with `POP_EMPTY`); 68.75 us a pattern at 20 MHz | `release_1_5` |
| Hold with 50 ps uncertainty, ss and ff | >= 0 | partition +0.098 ns at ff; top +0.098 ns at ff; flat +0.098 ns | `release_1_5` |
| Port budgets (samples 5.0, trigger 6.25, read 5.6, registers 9.0 ns) | as stated | met in both modes at ss and ff | `release_1_5` |
| Partition port budgets | the specification's | every interface within its budget in both modes; samples 5.558 ns against 6.0 ns; least hold margin at ff 0.056 ns (scan output), then 0.126 ns (event mask) | `release_1_5` |
| Skew at port registers | 0.3 ns partition, 0.5 and 0.6 ns top | partition 0.056 ns; top 0.286 ns (`clk_sample`), 0.030 ns (`clk_reg`) | `release_1_5` |
| Top outline | about 1.3:1, at most 5.3 mm2 | 2619.32 x 2021.76 um, 1.30:1 (5.296 mm2) | `release_1_5` |
| Channels between partitions | <= 40 um | 38.08 um (partitions at y 369.92, 699.04, 1,028.16 and 1,357.28 um, 291.04 um tall) | `release_1_5` |
| Partition outline | 2:1 at 52%, 166,000 to 170,000 um2 | 582.08 x 291.04 um (169,409 um2), 54.6% utilized, 53.4% without spares | `release_1_5` |
| Layers | partition met1-met4; top met1-met4, met5 grid | as stated | `release_1_5` |
| Static IR drop | 1% partition, 2% top | partition 0.0056%, top 0.033%, both fed at their top straps (estimate) | `release_1_5` |
| Read latency, any bank | <= 6 clocks | 5 clocks on the final netlists | `release_1_5` |
| Recorded rate, four channels | >= 640 MS/s | 640 MS/s (bench) | `release_1_5` |
| Sample-to-bank latency | equal for every bank | 9 clocks for every bank, map and decimation, on the RTL and the final netlists | `release_1_5` |
| Idle power | <= 15% of full load | 11.91% (8.41 of 70.60 mW of standard-cell power, tt) | `release_1_5` |
| Spare cells | at least 1% of each level's placed cells; a cluster within 100 um (partition) and 200 um (top) of every logic cell | partition 198 (2.9%), farthest logic cell 80.1 um; top 832 unused (2.8%) and 10 in use, 161.4 um | `release_1_5` |
| `ID` with the metal revision | reads 0x54524732 in revision 2 | 0x54524732 (revision 2's bench on its RTL, its synthesis and the released netlist) | `release_1_5` |
| Revision 2 in metal alone | no cell added, removed, resized or moved; release 1.4's base layers | 0, 0, 0 and 0 (`frozen`), 30 nets rerouted; base DEF digest equal to release 1.4's | `release_1_5` |
| Record FIFO depth | 8 to 24 | 24 | `release_1_5` (chosen in `size_01`) |
| Cells | about 76,000 placed | 59,631 placed (7,292 a partition, 30,463 top, spares included); synthesized 5,692 and 19,054, under the ceilings of 32,000 and 24,000 | `release_1_5` |

## Targets of the 100 MHz grade

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Sample clock, setup at ss with 5% OCV and 0.4 ns uncertainty | 10.0 ns | partition +0.285 ns; top +0.480 ns; flat +0.285 ns | `snowpack_trg_100_04_signoff` |
| Register clock, setup at ss with 0.6 ns uncertainty | 20 ns | met (in the top's +0.480 ns) | `snowpack_trg_100_04_signoff` |
| Scan shift, setup at ss | 50 ns | flat +6.528 ns | `snowpack_trg_100_04_signoff` |
| Longest `clk_sample` scan chain | at most 1,400 registers | 1,387; 126 new `clk_sample` registers of the 258 that the chains leave | `snowpack_trg_100_04_signoff`, `snowpack_trg_100_01_trial_loops` |
| Hold with 50 ps uncertainty, ss and ff | >= 0 | partition +0.087 ns; top +0.124 ns; flat +0.119 ns, all at ff | `snowpack_trg_100_04_signoff` |
| Port budgets (samples 4.0, trigger 5.0, read 4.48, registers 9.0 ns) | as stated | met in both modes at ss and ff | `snowpack_trg_100_04_signoff` |
| Partition port budgets | derived at 10 ns (samples 5.0, outputs 7.0, spine inputs 5.5 ns) | met in both modes at ss and ff | `snowpack_trg_100_04_signoff` |
| Skew at port registers | 0.3 ns partition, 0.5 and 0.6 ns top | partition 0.022 ns; top 0.290 ns (`clk_sample`), 0.065 ns (`clk_reg`) | `snowpack_trg_100_04_signoff` |
| Placed timing at ss before the clock tree | within 5% of the period | partition +0.375 ns, top +0.268 ns | `snowpack_trg_100_01_trial_loops` |
| Top outline, ports, pins | release 1.4's | the same outline, ports, pin positions and pin order; channels 38.08 um | `snowpack_trg_100_04_signoff` |
| Partition outline | 582.08 x 291.04 um | the same, 53.6% utilized | `snowpack_trg_100_04_signoff` |
| Static IR drop, 7.5 mW a bank | 1% partition, 2% top | partition 0.0079%, top 0.042% (estimate) | `snowpack_trg_100_04_signoff` |
| Read latency, any bank | 5 clocks (<= 6) | 5 clocks | `snowpack_trg_100_04_signoff` |
| Sample-to-bank latency | 9 clocks for every bank | 9 clocks for every bank, map and decimation, on the RTL and the final netlists | `snowpack_trg_100_04_signoff` |
| Recorded rate, four channels | >= 800 MS/s | 800 MS/s (bench) | `snowpack_trg_100_04_signoff` |
| Idle power | <= 15% of full load | 11.37% (9.99 of 87.86 mW of standard-cell power, tt) | `snowpack_trg_100_04_signoff` |
| Spare cells | as the 80 MHz grade | partition 209 (2.93%), 79.6 um; top 843 (2.94%), 160.9 um | `snowpack_trg_100_04_signoff` |
| Metal revision field | ready for metal changes | `ID` 0x54524831; the ECO stage's trial from 1 to 2 passes `frozen` with no cell added, removed, resized or moved | `snowpack_trg_100_04_signoff` |
| Hold cells on scan paths | the cause found and fixed | 439 to 168 (every one on a hop between clock leaves), 1,630 um2 less cell area | `snowpack_trg_100_02_scan_hold` |
| Global route of the top | no overflow | 4 tracks (13 in the trial); open | `snowpack_trg_100_03_global_route` |
| Bench, coverage and mutants | every run passes, the bars hold | 9 of 12 runs pass; coverage and mutants not run; open | `bench_06_grade_100` |
| Cells | under the ceilings of 32,000 and 24,000 | synthesized 5,905 and 19,399; placed 7,134 a partition and 28,711 at the top | `snowpack_trg_100_04_signoff` |

Figures on SRAM paths rest on the SRAM's typical-only timing view, derated by
10%, and are estimates. The idle ratio leaves out glitch power. The top holds
every net to a transition of 1.0 ns and every SRAM input to 0.5 ns at ss;
the slowest SRAM input measured 0.372 ns (`make sram-pin-slew`).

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
  made for the 2:1 ratio, which the bench lock does not allow.
- Global routing of the grade's top ends with 4 tracks of overflow on 4
  gcell edges, one track each. Three attempts at the floorplan left this at
  best (run record `snowpack_trg_100_03_global_route`). Detailed routing is
  clean.
- The sequencer's B lane counts have no formal proof against the frozen
  unit, only the bench's runs.

The 80 MHz grade's released top is not signed off. Its sign-off run passes every check but
the mutant check, which stands open as a `tool:` row of
`signoff/pending`: the full draw catches 25 of 30 against 26, because the
command's proof of mutant 15 (bit 2 of the arm sequence's state stuck at 0
in the compare of `STATE_RUN`) does not finish within its CPU limit of 20 s
on revision 2's RTL. Release 1.4's run proved the same mutant in 8.3 s, and
the same proof without the limit finds it equivalent after 610 s. `make
state-proof` stands in: it proves over every input and state that the arm
sequence never reaches state code 7, which the mutant changes, and it fails
on the mutant of bit 0. The draw and every catch of the base bench are
unchanged, and the control draw passes (run record
`snowpack_trg_13_revision_2`). `signoff run --release` of the released top
fails on that open item.

Two rows of `signoff/pending` from release 1.4 stay open, neither judged by
a check:

- Global routing of the top ends with 11 tracks of overflow, against nine
  in release 1.3 and the aim of no more, around the read channel's west
  mouth and the spine beside it. After the repairs of the global route
  stage it has 10 (12 in release 1.3). The same RTL and flow without the spare
  step gave 13, and no spare stands in the read channel's west stretch, so
  the rise follows from the new layout of the top, whose synthesis changed
  with the revision field (run record `snowpack_trg_12_spares_eco`).
  Detailed routing is clean at both levels, and the partition's global
  route ends with none. Revision 2 keeps this base.
- The top's cell area grew from 329,960 to 343,904 um2, of which the spares
  are 8,129 um2. The same RTL and flow without the spare step gave 337,594
  um2, so the spares add no more than their own area, but the top as a
  whole grew by 5,815 um2 beyond them, most of it hold cells on the record
  FIFO's scan hops (1,371 hold cells on scan paths against 629) in the new
  clock tree. The partition grew by its spares alone (86,847 against 84,939
  um2, 1,937 um2 of spares).

Also note the following:

- The top's standard-cell power on the workload is 21.43 mW, against 21.65
  mW in release 1.3 (-1.0%, and -1.1% in release 1.4), at the edge of the 1%
  band that release 1.4 asked for.
- The top's mutant check of the base depends on the machine. Its draw
  reaches the bar of 26 of 30 only when the proof of mutant 15 finishes
  within the command's CPU limit; here it takes 7 to 19 s, and it passed in
  every run of the base (run records `bench_03_control_survivors` and
  `bench_05_top_mutant_verdict`). On revision 2's RTL it does not finish, as
  above.
- Survivor 103 (channel 0's carried distance register, never reset) can't
  be shown by a legal input: its reset value never meets a crossing, since
  the first valid word after reset or arm overwrites it on the edge where
  crossings start to count (run record `snowpack_trg_13_revision_2`). In
  this release's base run its proof finished and the control draw left
  only 91 and 107.
- Every partition input carries two diodes at its pin, which its abstract
  declares, and the top puts no diode of its own on a net to a partition
  pin (run records `snowpack_trg_08_partition_pins` and `release_1_1`).
- Of release 1.2's recovery of the top, the buffers from slew repair fell
  by 47%, not half, with the SRAM write data, the sample ports and the scan
  enable tree keeping theirs for the reasons given in run record
  `release_1_2`.
- A partition ECO does not reach the top, which reads the base partition's
  views.
- The chains are shifted end to end, but no test patterns were generated
  and no fault coverage was measured.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | Specification, interface, design review, integration notes |
| `rtl/` | RTL: `channel/`, `top/`, and `common/` wrappers of the SRAM, clock gate and synchronizer |
| `rtl_100/` | The 100 MHz grade's own units; its other units are those of `rtl/` |
| `tb_100/` | The patch that makes the 100 MHz grade's bench from revision 2's |
| `model/` | Reference model and the generator of `tests/cases/` |
| `tb/` | Self-checking top-level testbench |
| `flow/` | Constraints by level and mode, floorplan, pin, grid, scan and check scripts |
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

It runs the sign-off command's lock, design, bench, coverage and mutant
checks at all four levels, the lock, design and bench checks of metal
revision 2 on its patched copy with the state proof of its arm sequence,
and for each grade's partition its flow through global placement with its
checks, equivalence of that netlist to the RTL, the floorplan and scan check
and the early constraint check; for the 80 MHz grade also the top's
placement and early check. It also compares the input hash of every flow
stage of the 80 MHz levels with `flow/check/frozen_inputs.txt`, so that a
change reaching the frozen grade fails at landing. The checks run in three
phases with their thread counts pinned, so that a run repeats and the lanes
stay within the machine's 15 cores: first the 100 MHz grade's function
checks and flow beside the 80 MHz partition's function checks, then the 80
MHz top's function checks alone, since its proof of mutant 15 passes only
within the command's CPU limit, then metal revision 2 beside the 80 MHz
flows. The grade's function checks end with SIGNOFF OPEN on their listed
bench runs, which CI accepts. On a clean checkout of commit `cd4df7d` with
an empty `HOME` it took 1,033 s (run record `ci_02_two_grades`).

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

For the 80 MHz grade, this takes the partition to GDS and writes its abstract views (one session a
corner), then does the same for the top. It then runs the sign-off command
whole on the partition and then on the base top (`-j 8`, one run at a time),
compares the digest of the base top's final DEF with release 1.4's
(`make base-digest`), makes metal revision 2 (`make release-eco`: the patched
copy, its synthesis and the ECO on the routed top), runs the sign-off command
whole on it, and proves that the arm sequence never reaches state code 7
(`make state-proof`). The project's own checks then judge the released top:
the scan shift simulation with its chain trace, the scan wire report, the
four-state simulation, the floorplan check of both levels, the spare check,
the flat timing check, the slew check of the SRAM pins, the idle power ratio,
the top's cell class report, and the read latency and sample-to-bank latency
checks. `RELEASE_ECO` names the metal revision (`revision_2`). For the 100
MHz grade it then writes the grade's bench copy (`make grade-src`), takes
both grade levels to GDS and their abstracts, signs each off whole, proves
the grade's carried state against the frozen one (`make unit-proof`), tries
the ECO stage on the grade's top (`make eco-trial-100`) and runs the same
project checks on the grade's top (the `-100` targets). Every step runs even when an earlier one fails. Each step's log goes to
`build/signoff_steps/`, and the run ends with the steps that passed and
failed and exits non-zero if any failed. A sign-off run counts as passed only
on `SIGNOFF PASS`, so `SIGNOFF OPEN` counts as failed. The sign-off
configurations read `build/`, so the sign-off runs refuse any other `BUILD`.
A whole run of both grades took 105 minutes from a clean checkout (run record
`release_1_6`) and is not part of CI.

To collect the hand-off views after a sign-off:

    make handoff

It writes the views of each level of both grades into `build/handoff/LEVEL/`
and lists them with their sizes. The 100 MHz grade's views come from its
own final layouts and sign-off runs, and its top's measured figures from its
`-100` checks. The 80 MHz top's layout, netlist, abstract, timing models,
parasitics, chain table and constraints come from its metal revision's
results (`build/snowpack_trg/eco/revision_2/` and the sign-off run
`build/signoff/snowpack_trg_revision_2/`):

| View | Files | Source |
| --- | --- | --- |
| Layout | `LEVEL.gds` | `build/LEVEL/final`, with pins on the drawing datatype |
| Abstract | `LEVEL.lef` | `build/LEVEL/abstract` |
| Timing models | `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` | `build/LEVEL/abstract` |
| Netlist | `LEVEL.v` | `build/LEVEL/final`, without taps, fill and decap |
| Parasitics | `LEVEL_slow.spef`, `LEVEL_typical.spef`, `LEVEL_fast.spef` | the sign-off run's `build/signoff/LEVEL/parasitics` (`ss_100C_1v60`, `tt_025C_1v80`, `ff_n40C_1v95`) |
| Spare cells | `LEVEL_spares.csv` | `build/LEVEL/final`, each spare's cluster, master, place and orientation |
| Spare cells in use | `snowpack_trg_spares_used.csv` | the ECO, each spare that it uses with its function |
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
| `make grade-src` | The 100 MHz grade's bench, model and cases in `build/grade_src/100` |
| `make CHECK-100` | A project check of the 100 MHz grade's top: `scan-shift-100`, `scan-wires-100`, `four-state-100`, `spare-check-100`, `flat-timing-100`, `sram-pin-slew-100`, `idle-ratio-100`, `cell-classes-100`, `read-latency-100`, `sample-to-bank-100` |
| `make unit-proof` | Proof of the grade's carried state, with its lane events in front, against the frozen one, and its planted fault |
| `make eco-trial-100` | The ECO stage's trial on the grade's top (revision field from 1 to 2), judged by the frozen check |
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
| `make base-digest` | Digest of the base top's final DEF against release 1.4's, and a planted moved cell |
| `make release-eco` | Metal revision 2 of the top: patched copy, its synthesis and the ECO |
| `make state-proof` | Proof that the arm sequence never reaches state code 7, and its planted fault |
| `make eco-rtl`, `make eco-synth`, `make eco LEVEL=... ECO=NAME` | An ECO of `eco/NAME`: its patched source copy, that copy's synthesis, and the routed change as a flow variant (`eco/README.rst`) |
| `tests/run_bench.sh` | Every bench run in Verilator |
