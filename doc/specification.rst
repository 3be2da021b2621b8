Snowpack-TRG specification
==========================

Snowpack-TRG finds the trigger in four channels of 8-bit samples and records
the sample streams for the acquisition controller. Each channel delivers 16
samples per 12.5 ns clock (1.28 GS/s) on a 128-bit bus with a valid. A hardened
channel partition, ``trg_channel``, is placed four times as ``u_channel0`` to
``u_channel3``. It compares, qualifies and interpolates the trigger and
decimates the stream. The top, ``snowpack_trg``, contains the sequencer, the
timebase, the record FIFO, the write crossbar, eight 512x32 SRAM banks, the
read port and the register file. The kit is sky130hd and every bank is the
kit's ``sky130_sram_2kbyte_1rw1r_32x512_8``.

The ports and registers are given in the interface document. The reference
model in ``model/`` follows the specification, and where the two differ the
specification wins. ``rtl/`` holds the current design of the 80 MHz grade.
Each grade's testbench is the locked bench in ``tb/`` with a patch, applied
to a copy by ``make grade-src``. The 80 MHz bench takes
``tb_80/bench.patch``, and the 100 MHz bench takes ``tb_100/bench.patch`` on
top of it.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Top level
     - ``snowpack_trg``
   * - Partition
     - ``trg_channel``, instances ``u_channel0`` to ``u_channel3``
   * - Modes
     - ``func`` and ``shift``
   * - Sample clock
     - ``clk_sample``, 12.5 ns in ``func``, 50 ns in ``shift``
   * - Register clock
     - ``clk_reg``, 20 ns in ``func``, 50 ns in ``shift``, asynchronous to
       ``clk_sample``
   * - Resets
     - ``rst_sample_n`` and ``rst_reg_n``, active low, one for each domain
   * - Size parameter
     - ``RECORD_DEPTH``, the record FIFO's entries, 8 to 24, set to 24 from
       the first synthesis (run record ``size_01_record_depth``)
   * - Selection delay
     - ``SELECT_DELAY`` = 4 clocks

Setup uncertainty is 0.4 ns on ``clk_sample`` and 0.6 ns on ``clk_reg`` in
both modes, and hold uncertainty is 0.05 ns. The timing corners are ss at
1.60 V and 100 C for setup and hold, and ff for hold. In ``shift`` the tester
drives both clocks at 20 MHz and holds ``scan_en`` and ``test_mode`` at 1.

Samples and time
----------------

A sample word contains lanes 0 to 15, with lane ``i`` in bits ``8i+7:8i`` and
lane 0 the earliest. Samples are unsigned. A word is valid when its
``smpN_valid`` is 1. An invalid word carries no samples, changes no carried
state and produces no record word.

Time is counted in sample periods. The timebase is a 44-bit count of
``clk_sample`` cycles. The word that the pins present at the n-th rising edge
after ``rd_req_ready`` first rises following a sample reset has clock time
``n`` (the word sampled at that edge has time 0). Lane ``i`` of a word with
clock time ``n`` has sample time ``16n + i``. The 48-bit timestamp of a
trigger is its sample time, modulo 2^48.

Channel partition
-----------------

The channel is a feed-forward pipeline with one loop. Edge ``c0`` is the
rising edge at which the partition's input register captures a word, and the
stages below are named by the edge at which their result is registered.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - c0
     - Input register of ``smp_data`` and ``smp_valid``, at the west edge
   * - c1
     - Set and clear flags of comparators A and B for all 16 lanes
   * - c2
     - Carried state (Schmitt states of A and B, runt state and distance to
       the last A crossing), written back in the same clock, and the
       crossing masks
   * - c3
     - Pulse widths of every crossing lane
   * - c4
     - Event mask output register (``evt_valid``, ``evt_mask``) and record
       output register (``rec_valid``, ``rec_data``)
   * - c8
     - Selection input register (``sel_valid`` and ``sel_lane``) for this
       word
   * - c9
     - Interpolation pair and threshold
   * - c10 to c15
     - Restoring divider, one quotient bit a stage
   * - c16
     - Fraction output register (``frac_valid``, ``frac``)

The sample delay line keeps each word and the last sample of the previous
valid word from c0 to c8, so that they meet the selection that the sequencer
returns ``SELECT_DELAY`` clocks after the mask left at c4.

Comparators
~~~~~~~~~~~

Each channel has two comparators, A and B, each with a level ``L`` and a
hysteresis ``H`` (8 bits each). The upper threshold is ``L + H`` and the
lower one ``L - H``, computed without wrapping, so a threshold beyond 0 to 255
is never crossed. In every lane a comparator sets when the sample is above the
upper threshold and clears when it is below the lower one. Between the two it
holds. Its state after lane ``i`` is that of the latest set or clear at or
before lane ``i``, or the carried state from lane 15 of the previous valid
word when there is none. A rising crossing of A is a lane where A's state
goes from 0 to 1, and a falling crossing a lane where it goes from 1 to 0.
Because a state only changes at a set or a clear, crossings alternate in
direction.

Carried state
~~~~~~~~~~~~~

The carried state is computed as a parallel prefix over the 16 lanes, starting
from its registers, and written back in the same clock. This is the channel's
only loop, and pipelining cannot break it. It contains:

* the Schmitt states of A and B;
* the runt state (below);
* ``D``, the distance in samples from the last A crossing to lane 0 of the
  next valid word, 16 bits and saturating at 65535. After a valid word whose
  last A crossing is at lane ``j``, ``D`` becomes ``16 - j``. After a valid
  word without an A crossing it grows by 16.

Start after arm
~~~~~~~~~~~~~~~

Every pipeline valid bit is cleared while ``run`` is 0. The channel registers
``run`` once, so it takes a word at c0 only when ``run`` was 1 at the edge
before. The first valid word after ``run`` rises loads the carried state from
its own samples. Its carried state in is 1 for a comparator whose lane 0
sample is at or above its level, and 0 otherwise. No crossing is reported in
that word, the runt state ends at 0 and ``D`` ends at 65535. No event or
record word can therefore come from a sample that entered before arm.

Qualifiers
~~~~~~~~~~

The qualifier kind and its slope are set in the channel's ``QUALIFIER``
register. ``W1`` and ``W2`` come from its ``WIDTHS`` register. The width of
a pulse that ends with an A crossing at lane ``i`` is ``i - j`` when the
previous A crossing is at lane ``j`` of the same word, and ``D + i``
(saturating at 65535) when it is in an earlier word. Widths count samples
received, so invalid words add nothing.

.. list-table::
   :header-rows: 1

   * - Kind
     - Slope 0
     - Slope 1
     - Interpolated threshold
   * - 0 edge
     - rising crossing of A
     - falling crossing of A
     - ``LA + HA`` (slope 0), ``LA - HA`` (slope 1)
   * - 1 glitch
     - falling crossing of A whose high pulse has width < ``W1``
     - rising crossing of A whose low pulse has width < ``W1``
     - ``LA - HA`` (slope 0), ``LA + HA`` (slope 1)
   * - 2 pulse width
     - falling crossing of A whose high pulse has ``W1`` <= width <= ``W2``
     - rising crossing of A whose low pulse has ``W1`` <= width <= ``W2``
     - as glitch
   * - 3 runt
     - falling crossing of B while the runt state is 1
     - rising crossing of A while the runt state is 1
     - ``LB - HB`` (slope 0), ``LA + HA`` (slope 1)

The runt state uses A as the upper and B as the lower level. With slope 0 it
is set by a rising crossing of B and cleared by a rising crossing of A, and a
clear wins when both fall in one lane. With slope 1 it is set by a falling
crossing of A and cleared by a falling crossing of B, and again the clear
wins. An event uses the runt state before its own lane.

The qualified lanes of a word form its 16-bit event mask, which leaves on
``evt_mask`` with ``evt_valid`` at c4. The channel never chooses the trigger
lane, because only the sequencer knows the A position, the holdoff end and
the B count.

Interpolation
~~~~~~~~~~~~~

When ``sel_valid`` arrives with lane ``k`` for a word, the channel takes the
pair ``x0``, ``x1``, which are samples ``k - 1`` and ``k`` of that word. For
``k`` = 0, ``x0`` is lane 15 of the previous valid word. ``T`` is the
qualifier's interpolated threshold from the table above, which is the one
that switched the state, so the pair always brackets it. For a rising crossing
``frac = floor(64 (T - x0) / (x1 - x0))`` and for a falling one
``frac = floor(64 (x0 - T) / (x0 - x1))``. The result lies in 0 to 63 and is
the crossing's position after sample ``k - 1`` in 1/64 sample. A selection of
a lane that is not a crossing of the expected direction is not expected. The
channel then still returns a fraction, 0 where the denominator is 0.

Decimator
~~~~~~~~~

The decimator runs beside this pipeline, from the input register to the
record output register at c4, so each record word leaves in the same clock as
its word's event mask.

.. list-table::
   :header-rows: 1

   * - Decimation
     - Record word
   * - 0 full
     - all 16 lanes, as received
   * - 1 alternate
     - byte ``k`` is lane ``2k``, ``k`` = 0 to 7, and bits 127:64 are 0
   * - 2 peak
     - for group ``g`` = 0 to 3 of lanes ``4g`` to ``4g+3``, byte ``2g`` is
       the minimum and byte ``2g+1`` the maximum, and bits 127:64 are 0

The record word carries no width flag. The top's write side takes each
channel's width from its own copy of the decimation setting, made at arm.

Configuration and clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The channel's configuration is held in shadow registers that the top loads
over ``cfg_valid``, ``cfg_addr`` and ``cfg_data`` while ``run`` is 0. They
hold their value through resets of ``clk_reg`` alone, and reset to 0 with
``rst_sample_n``. Every other register group has a clock gate whose enable is
``run``. The configuration has a gate of its own, open in a write and in the
clock after it, when the derived thresholds follow. The pipeline's valid bits
are on the free clock. A disarmed channel with samples still streaming clocks
only its tree up to the gates and its valid bits.

At the top the same rule holds. The register file's settings and record copy,
the sample side's shadow copies and channel-load registers, the read port's
response queue and the trigger's output fields each have a gate that only
their own load opens.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - Register file
     - ``clk_reg``
     - The request and acknowledge port. Every access is answered from
       ``clk_reg`` state one cycle after the request and never waits for the
       sample domain.
   * - Arm and configuration transfer
     - both
     - The arm request crosses as a synchronized level with an
       acknowledge. On arm the sample side checks the settings, copies every
       top setting into ``clk_sample`` shadow registers, loads the channels'
       shadow registers and starts.
   * - Sequencer
     - ``clk_sample``
     - Reads the A and B channels' event masks each clock, picks A, B and
       the holdoff end to the lane, and returns the trigger lane to the
       channel that interpolates it.
   * - Timebase
     - ``clk_sample``
     - A 44-bit clock counter.
   * - Record writer
     - ``clk_sample``
     - One write position for each channel, the pre-trigger fill, the
       writer's stop and resume.
   * - Record FIFO
     - ``clk_sample`` write, ``clk_reg`` read
     - ``RECORD_DEPTH`` entries in flops, offered to ``clk_reg`` with a
       toggle.
   * - Write crossbar
     - ``clk_sample``
     - Four record streams to eight banks, with a map fixed at arm.
   * - Banks
     - ``clk_sample``
     - Eight wrappers around the SRAM, with port 0 for writes and port 1
       for reads. Input registers, a read data capture register and a
       bypass for a read and a write of one word in one clock.
   * - Read port
     - ``clk_sample``
     - Valid and ready request with a 12-bit address, valid and ready
       response with 32 data bits, five clocks from request to response.
   * - Trigger output
     - ``clk_sample``
     - ``trig_valid``, ``trig_channel``, ``trig_time`` and ``trig_frac``,
       registered at the east edge.

Sample-side pipeline
~~~~~~~~~~~~~~~~~~~~

The top continues the partition's edge numbering.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - c5
     - Spine input registers of every channel's event mask and record word
   * - c6
     - Sequencer and writer decision for the word, registered, with the
       carried sequencer state written back
   * - c7
     - Selection output register (to the channel's c8) and spine write
       register with bank, row and enable
   * - c8
     - Bank input register of each bank
   * - c9
     - SRAM port 0 captures the write (the bank's own input latch), and the
       word is stored at the falling edge

The number of clocks from a word at the top's pins to its bank write is nine
for every bank, map and decimation.

Sequencer
~~~~~~~~~

The sequencer works in sample time. The trigger settings come from the
``TRIGGER``, ``B_PARAM`` and ``HOLDOFF`` registers: the A channel, the B
channel (which may be the A channel), the B mode, single or normal mode, the B
delay or count, and the holdoff.

A is the first qualified lane of the A channel's mask that satisfies all of:

* the pre-trigger fill of every recording channel is complete for its word
  (see the record writer);
* its sample time is at or after the holdoff end;
* the sequencer is looking for A.

With B mode none, A is the trigger. With B by delay ``M`` samples, the
trigger is at sample time ``A + M``. Its fraction is A's, and it is decided in
the first clock that handles a word of clock time at or after
``floor((A + M) / 16)``. With B by count ``N``, the trigger is the ``N``-th
qualified lane of the B channel's mask strictly after A in sample time,
counting lanes in A's own word. ``N`` of 0 is refused at arm. The count is a
second carried loop, closed in one clock, so several B events in one word and
A and B in one word are counted.

At most one trigger is decided in a word. After the trigger's word the
sequencer looks for A again, from the next word on, and the holdoff end is
the trigger's sample time plus ``HOLDOFF``. This holds whether the record
writer accepts the trigger or drops it.

The selection returns ``SELECT_DELAY`` clocks after the mask left the channel.
It goes to the A channel with A's lane for modes none and delay, and to the B
channel with the trigger lane for count. Only that channel's chosen lane is
interpolated.

The channels that run are the recording channels, the A channel, and the B
channel in count mode. Single mode looks for no trigger after its first
accepted one, and stops the acquisition when that record is complete. Normal
mode goes on. A trigger whose word is not valid in the trigger's channel (B by
delay only) is recorded with the positions of the next word written.

Record writer
~~~~~~~~~~~~~

A channel is recording when the bank map gives it a group of pairs. Each
recording channel has its own ring and its own write position ``P``, which
counts the channel's record words written since arm, modulo the ring's depth.
A record word is written in the clock of its c6 decision unless the writer is
stopped for that channel.

A record's window is ``PRE`` words before and ``POST`` words after the
trigger word, in each recording channel's ring. Each record holds, for every
recording channel, the position of the record word that holds the trigger's
clock time, or, where that word was not valid in that channel, of the next
word that the channel writes.

* Pre-trigger fill: a word has the fill when every recording channel has
  written at least ``PRE`` words since arm, or since the last word that its
  stop kept from being written, before that word. A can lie only in such a
  word, and in every B mode a trigger is accepted only if its own word has
  the fill. A trigger by delay or count lies in a later word than A.
* Acceptance: a trigger is accepted when its word has the pre-trigger fill,
  the FIFO has a free entry and, for every recording channel, its
  post-trigger part fits before the window of the oldest record still in the
  FIFO. With trigger position ``p`` and the oldest record's position ``q`` in
  the same ring of depth ``R``, that is ``(q - PRE - p) mod R > POST``. With
  an empty FIFO it always fits, since arm refuses ``PRE + POST + 1 > R``. A
  trigger that is not accepted, for want of the fill, an entry or room, is
  dropped and counted.
* Stop: a channel's writing stops when its next write would land on the
  first word of the oldest record's window, and resumes in the clock after
  that record is popped. Words that arrive in between are lost, and the
  first of them empties the channel's pre-trigger fill, which counts again
  from resume. A stop in which no valid word arrives loses nothing and
  leaves the fill as it was.
* Completion: a record is complete when every recording channel has written
  its ``POST`` words after the trigger word and its fraction has returned.
  Only complete records are offered to the controller. A record therefore
  names a window that is intact from the time it is offered until it is
  popped or the next arm starts.

A record waits for a recording channel whose samples stop arriving. The
sample side takes a ``DISARM`` at most five ``clk_sample`` cycles after the
write. From that clock no word is decided for writing and no record
completes. Records that are not complete are dropped uncounted, words already
decided are still written, and the trigger of a dropped record may or may
not have given ``trig_valid``. Complete records stay in the FIFO after disarm
and can still be read and popped. Arm empties the FIFO and sets every write
position to 0.

Bank map
~~~~~~~~

The banks form four pairs, P0 to P3, of banks ``2p`` and ``2p+1``. The
``BANK_MAP`` register gives a group size ``G`` of 1, 2 or 4 pairs and the
channel of each group. Group ``i`` holds pairs ``iG`` to ``iG + G - 1``. A
decimated channel writes ``K`` = 1 pair a clock and a full-rate channel
``K`` = 2 pairs. A channel's ring has ``R = 512 G / K`` words. Arm is
refused when a channel appears in two groups or a full-rate channel has one
pair.

A channel's word at position ``p`` lies in row ``floor(p / (G/K))`` and slot
``s = p mod (G/K)``. Its 64-bit part ``j`` (``j`` from 0 to ``K - 1``, bits
``64j+63:64j`` of the record word) goes to pair ``iG + sK + j``. In a pair,
bank ``2p`` holds bits 31:0 of the part and bank ``2p+1`` bits 63:32. Each
bank's write data is therefore a fixed 32-bit slice of one channel's record
word, and only its enable follows the slot.

Record FIFO
~~~~~~~~~~~

The FIFO holds ``RECORD_DEPTH`` records in flops. A record contains the
timestamp, the fraction, the trigger's channel, every recording channel's
position and the number of triggers dropped since the previous accepted one
or since arm, saturating at 255. Its four words are in the interface
document.

Every field of an offered record comes from that record, kept from its
acceptance, or from the settings of the arm that started its acquisition.
The FIFO keeps its own copy of ``PRE``, the ring sizes, the recording
channels and the trigger's channel, loaded when an arm empties the FIFO. A
later arm request therefore changes no record that waits, whether it is
refused or comes with a ``POP`` in the same ``CONTROL`` write.

The oldest complete record is offered to ``clk_reg`` by a toggle, and copied
into ``clk_reg`` registers once the synchronized toggle has held its change
for two ``clk_reg`` cycles (section *Reset and crossings*). The interface
gives the times of the pop, the offer and the copy (section *Records*). The
copy is read through ``RECORD0`` to ``RECORD3``. A pop clears the copy's
valid and sends a pop toggle, and the sample side offers the next record only
after the pop's toggle arrives. A reading can therefore never mix two
records. A pop that finds the copy's valid at 0 sends no toggle and sets
``POP_EMPTY`` and ``ERROR`` (interface, *Records*).

Read port and banks
~~~~~~~~~~~~~~~~~~~

The read address is ``{bank[2:0], row[8:0]}``. The read pipeline is:

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
   * - r0
     - Request accepted (``rd_req_valid`` and ``rd_req_ready``), address
       registered at the east edge
   * - r1
     - The bank's port 1 captures the address and select
   * - r2
     - Read capture register beside the bank (the SRAM gives data after the
       falling edge)
   * - r3
     - Return register in the spine
   * - r4
     - Response register at the east edge, with ``rd_rsp_valid`` asserted
       from r4
   * - r5
     - Response accepted with ``rd_rsp_ready`` held high

The latency is five clocks from an accepted request to an accepted response,
from any bank, when the response queue is empty. Responses that wait for
``rd_rsp_ready`` go into an eight-entry response queue behind the response
register, and ``rd_req_ready`` is low whenever the queue and the register
could not hold every request in flight, so at most nine responses are
outstanding. Where a read at r1 and a write at c9 name one word of one bank
in the same clock, the read returns the data written in that clock.

Trigger output
~~~~~~~~~~~~~~

``trig_valid`` is asserted for one clock for each accepted trigger, two
clocks after its fraction reaches the top's input register, with the
trigger's channel, timestamp and fraction. For B by delay it comes at c19 of
A's word or c7 of the trigger's word, whichever is later.

Reset and crossings
-------------------

Each reset is asserted asynchronously and released through one two-stage
synchronizer at the top. The sample reset then passes one retiming register
inside each partition and one for the top's own sample logic, so all channels
and the top leave reset on one clock edge. In ``test_mode`` the reset pin
passes straight to every reset input that a register drives, at the
synchronizers and after each retiming register.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_sample_n`` alone
     - 16 ``clk_sample`` cycles and 10 ``clk_reg`` cycles, whichever is
       longer
     - The acquisition stops, the FIFO and write positions clear, the
       channels' shadow registers clear, the read port drops
       ``rd_req_ready`` and any read in flight is lost. Within four
       ``clk_reg`` cycles the register side sees the sample side in reset
       and clears ``ARM_REQUESTED``, the record copy and its half of the
       record handshake. Register contents are kept.
   * - ``rst_reg_n`` alone
     - 16 ``clk_sample`` cycles and 10 ``clk_reg`` cycles, whichever is
       longer
     - The registers return to their reset values and the record copy
       clears. A running acquisition goes on from its shadow copy. An arm
       that has not yet started is cancelled. The sample side waits four
       clocks after loading the channels before it starts, and returns to
       idle if it saw the register side in reset at any time from the arm
       request on, since the settings it copied may have been cleared. The
       sample side ignores the arm request and the pop toggle while the
       register side is in reset, and offers its oldest complete record
       again once the register side is back.
   * - Both
     - as each reset alone
     - Everything clears.

After its reset ends, each side waits eight of its own cycles (the resume
period) before its port accepts a transfer. In that time it learns the other
side's state through the synchronizers. The register side then takes
``ARM_REQUESTED`` from the sample side's acknowledge, so a ``clk_reg`` reset
never arms or disarms. A register request in the first cycle after
``rst_reg_n`` rises is acknowledged when the resume period ends, with the
reset values. A read request in the first cycle after ``rst_sample_n`` rises
waits for ``rd_req_ready``, which rises when the sample resume period ends.

The crossings are the arm request and its acknowledge, the quasi-static
settings (stable from the arm request until the disarm is acknowledged), the
record offer toggle with the record (quasi-static while offered), the pop
toggle, the status bits and each side's reset indication. Each is
synchronized by two flops and bounded in the constraints by a maximum delay
of one sample period, with no hold check. A change therefore leaves the
synchronizer at the second or third receiving edge after it, and every cycle
count given for a crossing allows for the third. The sample side acts on a
change of the arm request or the pop toggle only when it has held for two
clocks with the register side's indication high throughout, because a
``clk_reg`` reset lowers both at once and their synchronizers may resolve a
clock apart. The register side takes the record offer toggle by the same
rule, with the sample side's indication, because a sample reset lowers the
toggle and that indication at once.

Scan
----

Every register is scanned, in chains of one clock each. The partition has two
chains (``scan_in[1:0]``, ``scan_out[1:0]``). The top has eleven: chains 0 to
7 are partition ``c`` chain ``k`` as top chain ``2c + k``, each continued at
the top through the top's ``clk_sample`` registers nearest the partition's
scan pins. Chains 8 and 9 hold the rest of the top's ``clk_sample``
registers, and chain 10 its ``clk_reg`` registers. The ten ``clk_sample``
chains are balanced to within a few registers, and none may hold more than
1,400. A spare flop that an ECO uses is a functional register and must be on
exactly one chain, and an unused spare flop must be on none. No
chain ends on a synchronizer's first stage, and every chain ends on a
register with a reset, so every ``scan_out`` bit is known once the reset has
acted, with ``scan_en`` low. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` with the test enable on ``scan_en``.

At each top, every chain is stitched by place after global placement and
ordered again after the clock tree is built, in stretches of 64 registers
(``SCAN_REORDER_WINDOW``) that keep each hop on one clock leaf where they
can, since hold repair pads hops between two leaves. A chain's first and
last registers stay, so its length, its ports and the partition joins are
unchanged.

Floorplan
---------

The plan estimated the partition at about 860 x 430 um and the die at about
2.6 x 2.0 mm. The partition measured a third of that (run record
``trg_channel_01_synthesis``), and the outlines below are derived from its
routed area.

The partition is twice as wide as tall at 52% utilization of its routed
standard cells. Routed in an outline sized from synthesis, the partition
contained 84,252 um2 of cells (scan flops, taps, the clock tree and repair
buffers included, run record ``trg_channel_06_outline_outputs``), so its core
is 84,252 / 0.52 = 162,000 um2, snapped to 105 rows of 1,248 sites
(574.08 x 285.60 um), in a die of 582.08 x 291.04 um. Samples enter on the
west edge in lane order, lane 0 at the south, and every other port leaves on
the east edge. It routes on met1 to met4, with its grid and power pins on
met4. Two antenna diodes stand at every input pin and are declared in the
abstract, so that the top's wire to a pin is judged against the diffusion
limit. With them and the samples' hold buffers the partition is 53.5%
utilized in the same outline (run record ``release_1_1``).

The die's height is set by the bank column and its width is 1.3 times that.
The width holds the partition, the spine, the bank columns and the east strip.

.. list-table::
   :header-rows: 1

   * - Height
     - um
     - Width
     - um
   * - Channel below the banks
     - 42.58
     - Strip for the sample pins' buffers
     - 19.78
   * - Four bank rows of 416.54
     - 1,666.16
     - Partition
     - 582.08
   * - Row channels of 80.26, 87.16 and 80.26
     - 247.68
     - Spine
     - 470.40
   * - Channel above the banks
     - 42.78
     - Two bank columns of 683.10 and their gap
     - 1,466.48
   * - Core margins
     - 22.56
     - East strip and core margins
     - 80.58
   * - Die
     - 2,021.76
     - Die
     - 2,619.32

The die is 2,619.32 x 2,021.76 um (1.30:1, 5.30 mm2). The four partitions are
placed on the west edge in a stack of 4 x 291.04 um with channels of 38.08 um
(1,278.40 um), each one's sample pins facing the die's ``smpN_*`` pins. The
register file and the FIFO's read side are placed above the stack, under the
north edge. The banks are placed in two columns of four, and rows 0 and 2 are
mirrored so that each write channel serves four write ports. Every bank's top
edge lies 0.8 um above a multiple of 6.9 um, where the router reaches its
pins. The read channel between rows 1 and 2 carries four banks' read data with
their capture and bypass registers, and each write channel carries four write
ports. The three are about equally full, so they are about equally wide, and
the read channel takes one step of the 6.9 um grid more because the east
column's read mouth overflowed at 80 um (run record
``snowpack_trg_07_channels_grid``). The banks' input registers (stage c8) are
placed in the spine beside the crossbar's spine registers, not in the write
channels, so each write data and address bit runs from the spine to its SRAM
pin. A region that held them beside their banks' write pins overflowed the
write channels by 66 to 272 tracks (run record ``snowpack_trg_09_slew_limit``).

The spine is wider than the plan's 300 um because the die follows the bank
column at 1.3:1. The column gap is 100.28 um rather than the plan's 60 um and
the east strip 60.26 um, since the banks' read data and bypass registers
gather there, and the first 120 um of each row channel next to the spine is a
placement blockage that keeps the channel's mouth for wires. It was 80 um
until the slew limit rose to 1.0 ns, when the far banks' input registers
gathered just past it. The run records give the global-route overflow behind
each choice.

The top routes signals on met1 to met4 and keeps met5 for the chip grid, whose
straps cross the partitions and the banks and join their met4 pins. In the
top's own rows, met4 straps 1.6 um wide join the met1 rails to met5 every
54.28 um. A strap takes about three of the seven met4 tracks of a 6.9 um
routing cell, and the drop stays far below the 2% share at this pitch, so
the straps are no denser than that. The static IR limit of 3% is shared as
1% inside the partition and 2% at the top, with 6 mW for each bank.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells in their base layers, so that a logic fix
found after the base masks are made costs only metal masks. The spares
stand in clusters, and every cluster holds the same eleven cells.

.. list-table::
   :header-rows: 1

   * - Cell
     - In a cluster
     - Use in an ECO
   * - ``sky130_fd_sc_hd__conb_1``
     - 1
     - Ties every input of the cluster low. Its high output is free for a
       fix that needs a constant.
   * - ``sky130_fd_sc_hd__inv_2``
     - 1
     - Inverts a signal or an enable.
   * - ``sky130_fd_sc_hd__buf_8``
     - 1
     - Drives a long or heavily loaded net, or mends a slew that a fix breaks.
   * - ``sky130_fd_sc_hd__nand2_2``
     - 2
     - The usual gate of a small logic fix. Two, because a fix that gates a
       condition often needs a pair.
   * - ``sky130_fd_sc_hd__nor2_2``
     - 2
     - As the NAND, for the other polarity.
   * - ``sky130_fd_sc_hd__a21oi_2``
     - 1
     - Adds a term to an AND-OR condition, such as an enable or a clear, in
       one stage.
   * - ``sky130_fd_sc_hd__o21ai_2``
     - 1
     - Adds a term to an OR-AND condition.
   * - ``sky130_fd_sc_hd__mux2_2``
     - 1
     - Selects between an old and a new value, or builds the load path of a
       new register.
   * - ``sky130_fd_sc_hd__sdfrtp_1``
     - 1
     - A register with an asynchronous reset and a scan input, the kind that
       the scan swap puts in, so that new state resets with its domain and
       can join a chain.

A script makes the spares at the start of global routing, after the clock
tree and its repair, and puts each one into a gap between the placed cells
with a free site to each side, so that no placed cell moves. Made earlier,
the spares changed the clock tree and with it the partition's boundary
timing. The script covers the level's logic cells, its pins and every free
point of its rows on a 40 um grid, since repair and antenna steps later put
buffers beside pins and where no cell stood. Each round takes the place
farthest from every cluster so far, and puts a cluster within the planning
radius of it where the cluster reaches the most places that have none yet.
The planning radius is 80 um in the partition and 160 um at the top, below
the targets of 100 and 200 um, because routing repair adds cells later. No
cluster stands in a placement blockage, within 10 um of a macro, in the
read channel's west stretch (x 1,040 to 1,320 um, y 966.8 to 1,053.96 um),
where global routing overflows, or in a channel between partitions. A
channel's barred area runs on to the core's west edge and 20 um beyond each
side, so that no cluster in the west strip spills into it.

The spread sets the count. The partition holds 18 clusters (198 cells,
1,937 um2) and the top 87 clusters (952 cells, 9,205 um2), 2.85% and 3.26%
of each level's placed cells, well above the 1% that is wanted. At each top
the spare script keeps two free sites beside a spare tie cell, since the
padding of two tie cells may not share a site. Five top clusters in
the west strip, whose rows are 14.78 um wide and hold the sample ports'
buffers and taps, find no gap for the flop within 150 um and go without it.
In the base layers every input of a spare, the flop's clock and reset
included, is on its cluster's tie-low net, and every output is open, so a
spare flop is on no clock tree and no scan chain until an ECO uses it. The
spares are fixed and kept from repair, so the legalization of later repair
places other cells around them. The table
of spares (``LEVEL_spares.csv``) records each one's master and place, and
the spare check compares the final layout with it.

By the sign-off command's measure, the partition is 54.6% utilized with its
spares and 53.4% without them (53.5% in release 1.3), in the same outline
(run record ``release_1_4``).

Clock trees
-----------

The partition's clock enters on its east edge. Its tree feeds the four clock
gates first and then the register groups behind them, so the gates are placed
near the root of each group. The tree builder balances the partition on its
own, and its insertion delay at ss (clock pin to register) goes into the
partition's timing views, about 2.0 ns (1.997 ns in run record
``signoff_02_clean_run``).

The top's ``clk_sample`` enters at the south edge. Its tree has three kinds of
sink: the top's own registers and clock gates, the eight banks' ``clk0`` and
``clk1`` pins, and the four partitions' clock pins. The tree builder reads
each partition's insertion delay from its timing view and reaches the
partition's pin that much earlier, so the partition's registers and the top's
registers see the clock at about the same time. The bank clock pins are
balanced as registers. ``clk_reg`` has a tree of its own for the register
file. The tree builder's skew is bounded at 0.3 ns, so that it builds a
balanced tree rather than spending skew on data paths, which had hung four or
five registers on each leaf (run record ``snowpack_trg_10_capture_clock_tree``).

Once the tree is built, each channel's capture gate in the crossbar is moved
up its branch, so that the capture registers take the clock before the
partition's registers that launch the record word, with the flow's hold
margin and 0.25 ns more. A move stops before the capture registers take the
clock more than 0.35 ns ahead of the mean register at ss, since some of them
lie on scan port paths, which the sign-off command holds within 0.5 ns of the
mean. The record bits that the bound leaves short of the margin get a hold
cell. Skew and insertion delay across both levels at the registers on port
paths and at the partition boundary are measured by the flat timing check,
because the sign-off command counts only one level's registers.

Port budgets
------------

A budget is the external delay that the constraints give a port: the part of
the clock that lies outside the block, counted from the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - Interface
     - Top budget in ``func``
     - Partition budget in ``func``
   * - Samples
     - input 5.0 ns
     - input 6.0 ns, and -0.3 ns for hold, which the partition pads itself
   * - Event mask, record word, fraction
     - (inside)
     - output 8.5 ns, for about 300 um of wire to the spine's input register
       and its setup; the partition's output registers need about 1 ns
   * - Selection, configuration, ``run``
     - (inside)
     - input 7.0 ns, for the spine's output register and the wire
   * - Trigger
     - output 6.25 ns
     - 
   * - Read
     - 5.6 ns each way
     - 
   * - Registers
     - 9.0 ns each way
     - 

Minimum input and output delays are 0 ns against the mean clock arrival. In
``shift`` every data port keeps the same budgets against the 50 ns period,
and the top's ``scan_in`` and ``scan_out`` have 10 ns each way. At the top
the scan ports carry 2 ns in ``func``, where the chains do not shift and up
to 1.3 mm of wire lies between a scan pin and its partition. The partition's
scan ports have 14 ns in ``shift``, the top's 10 ns and that wire, and 10 ns
in ``func``.

The flat timing check measures the delay outside the partition at each of its
ports and prints it beside the budget.

The sample budget is the sum of what the top spends on a sample net. The
top's own budget is 5.0 ns. Its input buffer and the wire to the abutting
partition take 0.1 to 0.4 ns at ss, the most on ``smp_valid``, whose buffer
drives about 50 fF. The partition's mean clock arrival lies up to 0.25 ns
before the top's, since each mean is taken over its own level's registers.
That gives at most 5.65 ns, and the budget of 6.0 ns leaves 0.35 ns for the
next layout. Hold repair is
not part of the sum, because the partition does it. Its input registers stand
at the pins, and their clock arrives up to about 0.2 ns after the top's mean
arrival, so the partition takes a minimum budget of -0.3 ns and its own flow
pads each sample input. The top then delivers the samples unpadded, at 0 ns or
later against its mean clock arrival. With a minimum budget of 0 ns the top
did the padding instead, with a delay cell of 1.24 ns at ss on every sample
net, and the samples arrived 6.244 ns after the partition's mean clock,
0.244 ns past the budget (run record ``release_1_0``).

The scan ports' budget in ``shift`` was raised from 10 ns to 14 ns once the
flat timing check showed the top's layout taking 2.2 ns more (run record
``signoff_02_clean_run``). A raise makes the partition's own timing harder
and takes nothing from the top's budgets.

Inputs are driven by ``sky130_fd_sc_hd__buf_4``. The top's outputs
load 10 fF, the input pins of the neighbouring block. The partition is signed
off with 40 fF on its outputs and a slew limit of 0.4 ns there. At the top a
record output drives up to 172 fF, since the capture registers stand in the
spine up to 540 um from the pin, and the partition's timing views give the
delay and transition at that load (0.79 ns at ss in release 1.2).

Slew limits
-----------

The top holds every net to a transition of 1.0 ns at ss, and every SRAM input
to 0.5 ns at the pin. The kit's cells are characterized up to 1.5 ns. The SRAM
view's own default limit is 0.5 ns, and its 0.04 ns on the address and mask
pins is where its tables end, which no cell meets, so the flow's copy of the
view gives every SRAM input 0.5 ns and repair holds the pins there. The
sign-off command holds the listed SRAM pins to the constraints' limit, and
``make sram-pin-slew`` holds every SRAM input to 0.5 ns at ss with the sign-off
parasitics. The design-wide limit was 0.5 ns until release 1.1. At 1.0 ns
the top has about half the slew buffers and 16% less cell area, and the
slower edges add less internal power in the logic that they drive than at
1.5 ns, which also needed up to 2,800 hold cells (run record
``snowpack_trg_09_slew_limit``). The partition's timing views are
characterized for input transitions up to 1.5 ns, so they time the top's
slower edges at the partition's pins, and the flat timing check times them
through the partition.

Power
-----

Standard-cell power with the trigger disarmed and samples still streaming
must stay within 15% of full load. The trees up to the clock gates keep
running, so the gates are placed near the root of each register group and
on each bank's clock pins.

100 MHz grade
-------------

The 100 MHz grade runs ``clk_sample`` at 10 ns, so each channel takes 1.6
GS/s. It stands beside the 80 MHz grade as a base of its own. Its partition
``trg_channel_100`` (module and macro name) is placed four times as
``u_channel0`` to ``u_channel3`` in its top ``snowpack_trg_100``. The top
has the outline (2,619.32 x 2,021.76 um), ports, pin positions and pin order
of the 80 MHz top, and the partition has the outline (582.08 x 291.04 um)
and pin order of the 80 MHz partition. The grade behaves as the 80 MHz grade
except for the clock, its reset lengths and its ``ID`` (interface,
*Registers*). Every rule of the sections above holds for the grade, except
where this section gives another.

Sources
~~~~~~~

The grade's own units are in ``rtl_100/``, and every other unit is the 80
MHz grade's file in ``rtl/``. The 80 MHz flows take ``rtl/common``,
``rtl/channel`` and ``rtl/top`` by wildcard, so no grade file may stand in
those folders. The grade's flows (``flow/trg_channel_100/`` and
``flow/snowpack_trg_100/``) and design descriptions list every file by name.
The grade's bench, which ``make grade-src`` makes in
``build/grade_src/100``, differs from the 80 MHz bench only in the expected
``ID`` and the module under test. Its runs are those of the 80 MHz grade
with ``+period_ns=10``.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - 80 MHz grade
     - 100 MHz grade
   * - ``clk_sample`` in ``func``
     - 12.5 ns
     - 10.0 ns
   * - ``clk_sample`` uncertainty
     - 0.4 ns setup, 0.05 ns hold
     - as the 80 MHz grade
   * - Corners
     - ss at 1.60 V and 100 C with 5% OCV, hold also at ff
     - as the 80 MHz grade
   * - ``clk_reg`` in ``func``
     - 20.0 ns, 0.6 ns uncertainty, asynchronous to ``clk_sample``
     - as the 80 MHz grade
   * - ``shift``
     - 50 ns on both clocks
     - as the 80 MHz grade
   * - Sample input budget at the top
     - 5.0 ns
     - 4.0 ns
   * - Trigger output budget
     - 6.25 ns
     - 5.0 ns
   * - Read port budget, each way
     - 5.6 ns
     - 4.48 ns
   * - Register port budget, each way
     - 9.0 ns
     - 9.0 ns
   * - Static IR drop
     - 1% partition, 2% top, 6 mW a bank
     - 1% partition, 2% top, 7.5 mW a bank
   * - Read latency, any bank
     - 5 clocks, at most 6
     - 5 clocks, at most 6
   * - Sample-to-bank latency
     - 9 clocks for every bank, map and decimation
     - 9 clocks for every bank, map and decimation
   * - Each reset alone, minimum
     - 16 ``clk_sample`` cycles and 10 ``clk_reg`` cycles, whichever is
       longer
     - 20 ``clk_sample`` cycles and 10 ``clk_reg`` cycles, whichever is
       longer
   * - Recorded rate, four channels
     - at least 640 MS/s
     - at least 800 MS/s
   * - Idle power
     - at most 15% of full load
     - at most 15% of full load, from the idle run at 10 ns
   * - Scan
     - eleven chains, the longest ``clk_sample`` chain at most 1,400
       registers
     - as the 80 MHz grade
   * - Spare cells
     - at least 1% of each level's placed cells, a cluster within 100 um
       (partition) and 200 um (top) of every logic cell
     - as the 80 MHz grade

The bank's 7.5 mW is the 80 MHz grade's 6 mW scaled with the sample clock,
and it is an estimate like the 6 mW.

Changed units
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Unit
     - Change
     - Called for by
   * - ``register_file``
     - The grade's ``ID``
     - The grade's ``ID`` (interface, *Registers*)
   * - ``level_compare``, ``lane_events`` (new), ``carried_state``
     - The latest-event prefix of the 16 lanes, the runt reductions for
       each pair of carries, the first A event's value and lane and the
       last A crossing's lane are computed ahead of the comparator stage's
       registers (c1). The carried state keeps only what needs the carry.
     - Run record ``snowpack_trg_100_01_trial_loops``. The worst placed path
       into the carried state had 0.818 ns at ss, from the comparator flags
       through the prefix, which does not depend on the carry. It now has
       +3.709 ns. ``make unit-proof`` proves the carried state equal to the
       80 MHz grade's.
   * - ``sequencer``
     - The B lane counts are taken ahead of the ``b_mask`` register
     - Run record ``snowpack_trg_100_01_trial_loops``. Every sequencer loop
       was reached worst from ``b_mask`` through the B lane counts, 0.039 ns
       into the holdoff registers. It now has +0.268 ns.
   * - ``trg_channel_100``, ``snowpack_trg_100``
     - Names and wiring
     - The grade's names

Both timing changes restructure in place, and no pipeline stage is added,
so read latency stays 5 clocks and sample-to-bank latency 9 clocks. The
edges of the channel partition and the top keep their numbers. The new
registers are all on ``clk_sample``, 18 in each partition's comparator stage
(72 in all) and 54 in the sequencer. These 126 registers are counted against
the 258 that the ten ``clk_sample`` chains of the 80 MHz grade leave below
their limit of 1,400.

Port budgets of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's budgets are derived from the top's at 10 ns in the same way
as those of the 80 MHz grade (section *Port budgets*), and
``flow/trg_channel_100/trg_channel_100.sdc`` sets them.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Interface
     - 80 MHz partition
     - Grade's partition
     - Derivation at 10 ns
   * - Samples, input
     - 6.0 ns, hold -0.3 ns
     - 5.0 ns, hold -0.3 ns
     - The top's 4.0 ns, its input buffer and wire of at most 0.4 ns, and
       the partition's mean clock arrival up to 0.25 ns before the top's
       give 4.65 ns, which leaves 0.35 ns. The partition pads its own sample
       inputs for hold.
   * - Event mask, record word, fraction, output
     - 8.5 ns
     - 7.0 ns
     - The partition keeps 3.0 ns. Its output registers need about 1 ns,
       0.79 ns at ss into the 172 fF of the longest record net.
   * - Selection, configuration, ``run``, input
     - 7.0 ns
     - 5.5 ns
     - The spine's output register and the wire, which leaves 4.5 ns inside
       the partition.
   * - ``rst_sample_n``, ``scan_en``, ``test_mode``, input
     - 5.5 ns
     - 5.5 ns
     - The wire across the top, unchanged
   * - ``scan_in``, ``scan_out`` in ``shift``
     - 14.0 ns
     - 14.0 ns
     - Unchanged
   * - ``scan_in``, ``scan_out`` in ``func``
     - 10.0 ns
     - 7.5 ns
     - Leaves the last register of each chain the 2.5 ns that it has in the
       80 MHz grade

The top's scan ports keep 2 ns in ``func`` and 10 ns in ``shift``. At the
top, each crossing between the clocks, the test controls in the flow and the
release of ``rst_sample_n`` are bounded by one sample period, 10.0 ns.
``rst_reg_n`` keeps one period of its own clock, 20 ns, and both resets keep
25 ns in ``shift``.

Resets and crossings at 2:1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade keeps the reset rules of the 80 MHz grade, with a longer minimum
in ``clk_sample`` cycles.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length in the grade
     - Effect
   * - ``rst_sample_n`` alone
     - 20 ``clk_sample`` cycles and 10 ``clk_reg`` cycles, whichever is
       longer
     - As in the 80 MHz grade (section *Reset and crossings*)
   * - ``rst_reg_n`` alone
     - 20 ``clk_sample`` cycles and 10 ``clk_reg`` cycles, whichever is
       longer
     - As in the 80 MHz grade
   * - Both
     - as each reset alone
     - Everything clears.

The resume period stays eight of each side's own cycles, 80 ns on the
sample side and 160 ns on the register side. The crossings are those of the
80 MHz grade, each synchronized by two flops and bounded by one sample
period, 10 ns, with no hold check.

Survivor 20 of the top's mutant draw, the read port's response queue count
left out of reset, rests on the shortest legal sample reset (run record
``bench_05_top_mutant_verdict``). The grade uses the 80 MHz read port, and
its shortest legal sample reset is 20 ``clk_sample`` cycles at the pin, plus
the synchronizer's two. The queue reaches 0 within 15 clocks from any start
value, so no legal input shows the mutant in the grade either. The grade's
own mutant check has not run (run record ``bench_06_grade_100``).

Floorplan of the grade's top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade's top keeps the floorplan of the 80 MHz top with one change, made
in ``flow/snowpack_trg_100/`` alone: the mouth blockage of each row channel
reaches 30 um into the spine (``MOUTH_APRON``), which keeps the spine's
cells out of the gcells where the write channels' nets turn. The global
route ends with 38 tracks of overflow at the read channel's mouth, where a
change of a few gates moves it by tens of tracks (run record
``snowpack_trg_14_record_path``).
