Design review
=============

The plan was reviewed before any design work against the requirements, with
concrete cases worked through it. A second set of cases was taken from later
readings of the plan, S6 to S8 from the layouts of release 1.0, and S9 and
S10 from the changes of release 1.2, S11 from release 1.3, and S12 to S17
from the spare cells and metal revision field of release 1.4. The plan of
metal revision 2 had a review of its own, E1 to E5, and so had the plan of
the 100 MHz grade, G1 to G5, and the change of the record path in release
1.7, F1 and F2. Each finding below is
fixed in the specification, and each names the bench run, script or flow
run that covers it. Bench runs are named by their ``+test=``
argument.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - B by count could not work while the channel chose its own event
       lane. With A on channel 0 at lane 3 of a word and a count of 1 on
       channel 1 at lane 9 of the same word, channel 1 had passed that word
       before it could learn of A and triggered 40 words late. A and B on
       one channel and a holdoff ending inside a word failed alike.
     - high
     - The channel exports its qualified-lane mask. The sequencer picks A, B
       and the holdoff end to the lane and returns the selection after
       ``SELECT_DELAY``. A count of 0 is refused at arm. The count is a
       second one-clock loop.
     - ``+test=sequencer``; placed timing of the sequencer loop at ss
   * - R2
     - Re-arm started from stale state. Disarming with an edge in the
       divider, changing the level and re-arming on a steady level above it
       fired the frozen event as A and reported a rising edge at lane 0.
       A frozen width counter measured a false glitch, and the pre-trigger
       part of the first window held the previous acquisition.
     - high
     - Valid bits are never gated and clear while disarmed. The first valid
       word after arm loads the carried state with no crossing, widths start
       saturated, and the pre-trigger fill counts from arm.
     - ``+test=control``
   * - R3
     - A record head that crossed as a level was read torn or twice, and a
       binary drop counter read across the crossing gave 0x1FF or 0x000 on a
       step from 0x0FF to 0x100.
     - high
     - The head is offered with a toggle and copied into ``clk_reg``
       registers. A pop clears the copy, and the next record is offered only
       after the pop arrives. Each record carries its own drop count.
     - ``+test=pops``, ``+test=resets``
   * - R4
     - Top settings read live across the crossing snapped to reset values
       on a ``rst_reg_n`` alone, so one channel overwrote another's banks. A
       holdoff write while armed gave mixed bits.
     - high
     - Every setting is copied into ``clk_sample`` shadow registers at arm,
       configuration writes are refused with ``ERROR`` from the arm request
       until the disarm is acknowledged, and a ``clk_reg`` reset alone leaves
       the acquisition running.
     - ``+test=resets``, ``+test=control``
   * - R5
     - With ``test_mode`` at 1 in shift, the reset retiming registers were
       in the chains, so the first 0 shifted through them reset every
       partition mid-shift.
     - high
     - In ``test_mode`` the reset pin passes straight to every reset input,
       after the synchronizers and after each retiming register.
     - Scan shift simulation of every chain (``make scan-shift``) and the
       four-state simulation (``make four-state``)
   * - R6
     - In four-channel decimated normal mode the writer lapped the reader,
       so queued records named rows with newer data. Stopping after each
       trigger instead cut the recorded rate to about 71 MS/s.
     - high
     - Writing stops when the next write would overwrite the oldest
       record's window and resumes when it is popped. ``record_msps`` counts
       only clocks in which a channel is armed and writing.
     - ``+test=overflow``, ``+test=workload``
   * - R7
     - The interpolation pair was wrong at lane 0, where the crossing lies
       between words, and inside the hysteresis band, where the pair (102,
       106) did not bracket a level of 100.
     - medium
     - Lane 0 takes the last sample of the previous valid word, and the
       threshold is the one that switched the state.
     - ``+test=crossings``
   * - R8
     - The floorplan assumed each row channel carries only write or only
       read wiring and left no gap between the bank columns, although the
       SRAM has read pins on its right and lower edges.
     - low
     - A 60 um gap between the columns, channels sized for the nets they
       carry, read addresses in the gap and the east strip.
     - Top floorplan and global placement run, with its congestion map, and
       the global-route trials of the row channels
       (``snowpack_trg_07_channels_grid``)
   * - R9
     - The sample delay line was missing from the partition's area.
     - medium
     - The estimate carries it, and the outline is derived from the first
       synthesis.
     - First synthesis and floorplan run of both levels

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The writer's stop could cut a later record's post-trigger window. With
       a ring of 512 words, a window of 100 words each side, a record at row
       100 and a second trigger at row 450, writing stopped after row 511,
       so rows 0 to 38 of the second window held older samples. Nothing
       held a record back until its post-trigger part was written.
     - high
     - A trigger is accepted only when its post-trigger part fits before the
       oldest record's window, and a record is offered only when complete.
     - ``+test=overflow``
   * - S2
     - One buffer row for each record did not locate the trigger in every
       channel's ring. Channels with different decimation, or one clock with
       ``smp1_valid`` low and ``smp0_valid`` high, put the rings out of step,
       and a full-rate channel with four pairs wrote two clocks to one row.
     - high
     - Each channel has its own write position, and the record holds every
       recording channel's position of the trigger's word. Fill, acceptance
       and stop are judged in each ring.
     - ``+test=overflow``, ``+test=maps``
   * - S3
     - A reset could pass for a pop or an offer. With a record offered
       unread and the pop toggle at 1, ``rst_reg_n`` lowers the toggle and
       the register side's indication together. When the toggle's
       synchronizer resolves one ``clk_sample`` cycle ahead, a sample side
       that acts on one clock of change pops the unread record, and it is
       never offered again. A sample reset with the offer toggle at 1 lowers
       it to 0, and a register side still holding 1 takes that as an offer
       and copies the cleared head as a new record.
     - high
     - The sample side acts on a change of the pop toggle only when it has
       held for two clocks with the register side's indication high
       throughout, and offers its oldest complete record again once the
       register side is back (specification, *Reset and crossings*). During
       a sample reset the register side clears ``RECORD_VALID`` and its half
       of the record handshake (interface, *Both resets*).
     - ``+test=resets``. The simulator resolves both synchronizers of one
       reset on the same edge, so the run places a real ``POP`` one
       ``clk_sample`` cycle ahead of the ``rst_reg_n`` indication, with the
       toggle going from 1 to 0 and from 0 to 1, and two cycles ahead as the
       reference that is taken. It places the offer that follows a pop one
       ``clk_reg`` cycle ahead of the ``rst_sample_n`` indication, and resets
       the sample side with an unread record and the offer toggle at 1.
   * - S4
     - A pop could remove a record of the next acquisition. A single-mode
       record of channel 0 in one group of four pairs (``BANK_MAP`` 0x392)
       is copied and left unpopped, the map changes to channel 2 (0x34a) and
       ``ARM`` is written. Arm empties the FIFO, but the old copy's ``POP``
       still arrives, and taken as a pop of the head it removes the new
       acquisition's first record, which is complete and waiting behind the
       old copy.
     - high
     - After a re-arm, a record copy left from the previous acquisition
       stays readable, and its ``POP`` removes nothing from the new FIFO
       (interface, *Both resets*). Arm empties the FIFO and sets every write
       position to 0 (specification, *Record writer*).
     - ``+test=maps``, which pops the old copy only once the new
       acquisition's first record is complete, and then takes every record
       of the new acquisition
   * - S5
     - The first word after arm could take its state from before arm. With
       the A level at 100 and a hysteresis of 20, a first valid word with
       lane 0 at 100 and lanes 1 to 15 at 80 lies inside the band of 80 to
       120, so no lane sets or clears A. A state kept from the previous
       acquisition (0), or one taken from lane 15, then misses the falling
       crossing when the signal drops below 80. With lane 0 at 99, the other
       lanes at 120 and A at 1 before arm, the first fall is reported
       although A never left 0.
     - high
     - The first valid word after arm loads each comparator from its lane 0
       sample against the level, reports no crossing, and leaves the runt
       state at 0 and ``D`` at 65535 (specification, *Start after arm*).
     - ``+test=control``, with both first words on a falling-edge
       qualifier, A in the other state before arm, invalid words around the
       first arm and the arm anywhere in its 64-clock window
   * - S6
     - The partition's ``rec_wide`` output drove nothing. The top left it
       open on all four instances and took each channel's record width from
       its own copy of the decimation setting, so a port and a register of
       the hard macro served no function.
     - low
     - The port and its register are removed, with the pin order and the
       output budget's port list (specification, *Decimator*).
     - Both benches, the partition's pin order in the hand-off views
   * - S7
     - The top guessed which partition inputs needed a diode. Its sign-off
       antenna check counts the metal that an input carries inside the
       partition, its own check does not, and a rule that put diodes at
       inputs over half the ratio limit missed two nets on a trial layout
       (``u_channel1/scan_in[0]`` at 636 and ``u_channel3/cfg_data[8]`` at
       458, against 400 on met3).
     - medium
     - The partition puts two diodes at every input pin, joined below met3,
       and its abstract declares that diffusion on each input. The top
       places no diode of its own for a partition pin.
     - The sign-off antenna check of both levels (run record
       ``release_1_1``)
   * - S8
     - The partition's sample budget did not count the top's hold repair.
       With a minimum budget of 0 ns and the input registers at the pins,
       the top padded each sample net with a 1.24 ns delay cell, and the
       samples arrived 6.244 ns after the partition's mean clock against a
       6.0 ns budget.
     - medium
     - The partition takes a minimum sample budget of -0.3 ns and pads its
       own inputs, and the specification derives the budget from the top's
       wire, input buffer and clock offset (specification, *Port budgets*).
     - Boundary report of the flat timing check (run record
       ``release_1_1``)
   * - S9
     - Raising the top's design-wide slew limit from 0.5 ns to 1.0 ns let
       the edges at the partitions' pins slow to 0.91 ns at ss
       (``u_channel1/cfg_data[31]``) where the specification had said the top
       held every pin to 0.5 ns, and left the SRAMs' write data pins at up to
       0.79 ns when only the address and mask pins kept 0.5 ns in the
       flow's copy of the SRAM view.
     - medium
     - The partition's timing views are characterized for input transitions
       up to 1.5 ns, so the top times the slower edges, and the flat timing
       check times them through the partition. The flow's SRAM view gives
       every SRAM input 0.5 ns, and an own check measures it at ss
       (specification, *Slew limits*).
     - ``make sram-pin-slew`` and the flat timing check in ``make signoff``
       (run record ``release_1_2``)
   * - S10
     - Moving the crossbar's capture gates up the tree for the record word's
       hold put some capture registers 0.51 ns ahead of the mean clock at
       ss. They lie on scan port paths, and the sign-off command holds such
       registers within 0.5 ns of the mean.
     - medium
     - A move stops before the capture registers come more than 0.35 ns
       ahead of the mean at ss, and hold cells cover what is left
       (specification, *Clock trees*).
     - The sign-off command's clock check of the top (run record
       ``release_1_2``)
   * - S11
     - Continuing each partition chain at the top puts a top register behind
       the partition's ``scan_out`` pin, where release 1.2 had the port with
       0 ns of minimum delay and about 1 mm of wire. The join crosses the
       partition's internal tree and the top's, and the scan output's hold
       margin at ff fell from 0.262 ns to 0.155 ns in the trial.
     - low
     - The segments follow the partition's output registers, whose data
       leaves after the top registers beside the pin take the clock, and the
       flow's hold repair, which times the scan paths, covers the two joins
       under its margin with one buffer each. No lockup latch is needed
       (specification, *Scan*).
     - Flat timing of every join in ``shift`` at ss and ff, the boundary
       report, and the scan shift check (run records
       ``snowpack_trg_11_scan_balance`` and ``release_1_3``)
   * - S12
     - The metal revision bits are tie cells, and the layout's tie fanout
       repair at the floorplan replaces every tie cell by new ones named
       after their loads. In the first top trial all four revision cells
       were gone by the floorplan's end, so a metal ECO could not find the
       bit's own cell.
     - high
     - The top's floorplan script keeps the four cells from repair, found by
       name, and stops unless it finds exactly four (specification,
       *Spare cells*; integration notes, *Revision field*).
     - The revision ECO trial, which finds each cell by name and moves its
       net (run record ``snowpack_trg_12_spares_eco``)
   * - S13
     - A spare flop's clock pin is a clock pin in the kit's LEF, not a signal
       pin, and was left open when only signal pins were tied. An open clock
       pin floats in silicon and leaves the flop's state and leakage
       undefined.
     - medium
     - Every pin but the supplies is tied to the cluster's tie-low net.
     - ``make spare-check``, which fails on an open spare input
   * - S14
     - The clusters cover the cells that stand at placement, but repair,
       antenna and clock tree steps add cells later, some where none stood:
       a repair buffer in the east strip ended 214 um from a cluster against
       the 200 um target.
     - medium
     - The cover takes in the level's pins and every allowed point of its
       rows on a 40 um grid, with a planning radius 40 um (top) and 20 um
       (partition) under the target.
     - ``make spare-check`` on the final layouts
   * - S15
     - A cluster beside a channel between partitions, in the 15 um west
       strip, was legalized partly into the channel, whose tracks carry the
       partitions' wiring.
     - low
     - A channel's barred area runs on to the core's west edge and 20 um
       beyond each side of the channel.
     - ``make spare-check``, which fails on a spare in a channel
   * - S16
     - Spares legalized with the other cells before the clock tree change
       where the tree builder and repair put their cells. In the partition
       610 cells moved and 334 were resized at the clock tree step, its
       record words left up to 0.34 ns earlier at ss, and the top padded
       them with 279 hold chains at its capture registers.
     - medium
     - The spares are made after the clock tree and its repair, in the
       gaps between placed cells, so no placed cell moves (specification,
       *Spare cells*).
     - The partition's cell classes and views against release 1.3's, and
       flat timing of the boundary (run records
       ``snowpack_trg_12_spares_eco`` and ``release_1_4``)
   * - S17
     - The top's clock tree hook holds each capture gate move within
       ``CAPTURE_EARLY_LIMIT`` of the mean register clock arrival. A spare
       flop's tied clock has no arrival, the mean became minus infinity,
       and the gates moved 0.39 to 0.41 ns early.
     - medium
     - Registers without a clock arrival are left out of the mean, and the
       hook stops if none has one.
     - The hook's report of the mean in the clock tree log, and the hold
       cell count of the release run

Metal revision 2 review
-----------------------

Revision 2 was made in metal on release 1.4's top and released as 1.5.
Its function is now in ``rtl/``, so E1 to E3, which concern that ECO, are
covered where it runs, at commit 7139c83 (ECOs, section *Revision 2*). Its
cases of ``POP_EMPTY`` are in the 80 MHz bench (``tb_80/bench.patch``) and
run inside the existing runs ``control``, ``qualifiers`` and ``resets``,
since the bench already has the twelve runs that the sign-off command
allows.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The spare flop could be clocked from a gated clock. Most registers
       round the register file sit behind the settings or record clock
       gates, which pulse only on a settings write or a record load, so a
       ``POP`` or ``CLEAR_ERROR`` would never clock ``POP_EMPTY``.
     - high
     - The flop's clock pin joins the ungated ``clk_reg`` leaf that clocks
       ``ERROR``, and its reset pin joins the reset of ``ERROR``. The
       sign-off configuration's comparison with the frozen layout lets that
       clock net change by name (ECOs, section *Revision 2*).
     - Revision 2's testbench on the ECO's netlist (the sign-off's gate-level
       simulation of the revision 2 configuration), and equivalence with the
       synthesis of revision 2
   * - E2
     - With revision 2 written into the frozen sources, the ECO's patch would
       no longer apply, the stage hashes would rebuild a new top instead of a
       metal-only change, and the base's sign-off would judge the layout of
       release 1.4 against the RTL of revision 2.
     - high
     - The frozen RTL, testbench and scripts stay as they are, and the bench
       stays locked. Revision 2 is a patch in ``eco/revision_2`` that is
       applied to a copy (ECOs, section *Revision 2*).
     - The base DEF digest, equal to that of a build of release 1.4, and
       SIGNOFF PASS of both the base top and the revision 2 top in one
       ``make signoff``
   * - E3
     - A used spare flop left off the chains passed unseen, since the scan
       trace left every spare out of the registers that must be on a chain
       and failed a spare found on one.
     - medium
     - The flop joins the ``clk_reg`` chain in metal, and the trace counts
       each spare that an ECO uses as a functional register on exactly one
       chain (specification, *Scan*).
     - ``make scan-shift`` on the revision 2 layout, with the new register in
       the chain table
   * - E4
     - A ``POP`` in the cycles before the register side sees a sample reset
       still finds ``RECORD_VALID`` at 1 and pops the record, so the rule
       that a ``POP`` during a sample reset sets both bits was not true.
     - medium
     - The rule reads on ``SAMPLE_RESET``. A ``POP`` once it reads 1 sets
       both bits, and one in the cycles before pops as before (interface,
       *Both resets*).
     - Revision 2's ``resets`` run, which reads ``SAMPLE_RESET`` at 1 and
       then writes ``POP``, and also pops at the first ``clk_reg`` edge of a
       sample reset
   * - E5
     - A second ``POP`` within the eight-cycle window had no fixed outcome,
       since a later one can find the next record and pop it.
     - low
     - The case is a second ``POP`` in the register transfer right after the
       first one's, before the next record can have been copied (interface,
       *Records*).
     - Revision 2's ``qualifiers`` run, with that second ``POP``

Review of the 100 MHz grade
---------------------------

The grade's bench is the locked bench with revision 2's patch and the
grade's own patch, run at ``+period_ns=10`` (specification, *100 MHz
grade*).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A sixth clock in the read pipeline would fail every read of the
       locked bench, which expects exactly five clocks from request to
       response.
     - high
     - The read pipeline is kept as it is, and the grade restructures in
       place without a new stage (specification, *Changed units*).
     - The grade's bench on its RTL, its synthesis and its final netlist,
       and the read latency and sample-to-bank checks on the grade's top
   * - G2
     - Grade files in ``rtl/common``, ``rtl/channel`` or ``rtl/top`` would
       enter the 80 MHz builds through their flows' wildcards, and change
       the frozen levels' stage inputs.
     - high
     - The grade's units are in ``rtl_100/``, and its flows and design
       descriptions list every file by name (specification, *Sources*).
     - The CI check of the 80 MHz levels' stage input hashes against
       ``flow/check/frozen_inputs.txt``, and the base digest in ``make
       signoff``
   * - G3
     - The ten ``clk_sample`` chains leave room for only 258 more
       registers. An added pipeline stage of about 1,064 registers would
       break the chain limit of 1,400 on fixed scan ports.
     - high
     - The loops are restructured in place, which adds 126 registers
       (specification, *Changed units*).
     - The count by unit in run record
       ``snowpack_trg_100_01_trial_loops``, the grade's chain table and the
       scan shift of the grade
   * - G4
     - The minimum ``rst_sample_n`` of 16 ``clk_sample`` cycles is only 8
       ``clk_reg`` cycles at 10 ns, where the 80 MHz reset table counts on
       at least 10.
     - medium
     - The grade's minimum is 20 ``clk_sample`` cycles (specification,
       *Resets and crossings at 2:1*).
     - The reset table of the grade, and the bench's ``resets`` run, which
       holds each reset for 16 ``clk_sample`` and 10 ``clk_reg`` cycles,
       200 ns at 10 ns. On the grade that run is one of the three that
       fail, on a race in the bench at the exact 2:1 ratio (run record
       ``bench_06_grade_100``).
   * - G5
     - CI lanes beside the base top's mutant check could starve its proof
       of mutant 15, which must finish within the sign-off command's CPU
       limit.
     - medium
     - CI plans its lanes so that nothing runs beside the base top's mutant
       check.
     - The landing time of a clean clone with those lanes, measured in the
       CI run record

Review of the record path change
--------------------------------

Release 1.7 changes the record path of both grades: the record FIFO forms
every record from its own copy of the acquisition's settings, a trigger is
accepted only where its own word has the pre-trigger fill, and the register
side takes an offer only after its toggle has differed for two ``clk_reg``
cycles with the sample side out of reset. One reviewer read the
requirements, the specification and the changed RTL of both grades and
worked cases through them cycle by cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A record copied and not popped when a sample reset starts was still
       shown for one ``clk_reg`` cycle after the register side saw the
       reset, since the copy's valid clears at the next edge. In that cycle
       ``STATUS`` read 0x30, the record words returned the record, and a
       ``POP`` set neither ``POP_EMPTY`` nor ``ERROR``.
     - low
     - ``RECORD_VALID``, the record words and the ``POP`` decision read the
       copy's valid only while the sample side is out of reset (interface,
       *Both resets*).
     - ``make register-file-bench``, cases 5 and 6
   * - F2
     - A stopped clock without a valid word restarted the pre-trigger fill,
       though it lost no word. With every channel's valid low through a
       whole stop, a trigger by delay after the resume, whose window of
       valid words was intact, was dropped.
     - low
     - Only a word that a stop keeps from being written restarts the fill
       (specification, *Record writer*).
     - ``+test=control``, record path sessions 20 and 21, where every
       channel's valid is low through a whole stop and a trigger by delay
       and one by count after it must be accepted
