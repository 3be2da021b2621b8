Snowpack-TRG interface
======================

Snowpack-TRG receives the samples of its four channels on the west edge. The
trigger output and the read port of the banks are on the east edge, and the
register port is on the north edge. The ports and registers of both levels
follow, with the outcome wherever two requests can meet on one address or
resource. Times and pipelines are given in the specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Edge
     - Function
   * - ``smpN_data[127:0]``, ``smpN_valid`` (N = 0 to 3)
     - in
     - ``clk_sample``
     - west, beside partition N
     - Sample word of channel N and its valid
   * - ``trig_valid``
     - out
     - ``clk_sample``
     - east
     - One clock for each accepted trigger
   * - ``trig_channel[1:0]``
     - out
     - ``clk_sample``
     - east
     - Channel whose lane was interpolated (A's channel for modes none and
       delay, B's for count)
   * - ``trig_time[47:0]``
     - out
     - ``clk_sample``
     - east
     - Trigger's sample time
   * - ``trig_frac[5:0]``
     - out
     - ``clk_sample``
     - east
     - Crossing's position in 1/64 sample after the sample before it
   * - ``rd_req_valid``, ``rd_req_ready``
     - in, out
     - ``clk_sample``
     - east
     - Read request handshake
   * - ``rd_req_addr[11:0]``
     - in
     - ``clk_sample``
     - east
     - ``{bank[2:0], row[8:0]}``
   * - ``rd_rsp_valid``, ``rd_rsp_ready``
     - out, in
     - ``clk_sample``
     - east
     - Read response handshake
   * - ``rd_rsp_data[31:0]``
     - out
     - ``clk_sample``
     - east
     - Bank word
   * - ``reg_req``, ``reg_write``
     - in
     - ``clk_reg``
     - north
     - Register request and its direction
   * - ``reg_addr[7:0]``, ``reg_wdata[31:0]``
     - in
     - ``clk_reg``
     - north
     - Register word address and write data
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - ``clk_reg``
     - north
     - Acknowledge and read data
   * - ``clk_sample``, ``rst_sample_n``
     - in
     - 
     - south
     - Sample clock and its reset
   * - ``clk_reg``, ``rst_reg_n``
     - in
     - 
     - north
     - Register clock and its reset
   * - ``scan_en``, ``test_mode``
     - in
     - 
     - south
     - Scan shift enable, test mode (reset bypass)
   * - ``scan_in[10:0]``, ``scan_out[10:0]``
     - in, out
     - ``clk_sample`` (0 to 9), ``clk_reg`` (10)
     - south
     - Scan chains

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Function
   * - ``smp_data[127:0]``, ``smp_valid``
     - in
     - west, in lane order
     - Sample word and valid, captured at c0
   * - ``clk_sample``, ``rst_sample_n``
     - in
     - east
     - Clock, and the top's synchronized sample reset
   * - ``run``
     - in
     - east
     - Armed and used. Enables the clock gates, and clears the valid bits
       while 0
   * - ``cfg_valid``, ``cfg_addr[3:0]``, ``cfg_data[31:0]``
     - in
     - east
     - Shadow register write, taken while ``run`` is 0
   * - ``evt_valid``, ``evt_mask[15:0]``
     - out
     - east
     - Qualified lanes of a valid word, at c4
   * - ``rec_valid``, ``rec_data[127:0]``
     - out
     - east
     - Record word of a valid word, at c4
   * - ``sel_valid``, ``sel_lane[3:0]``
     - in
     - east
     - The lane to interpolate, for the word whose mask left four clocks
       earlier
   * - ``frac_valid``, ``frac[5:0]``
     - out
     - east
     - The interpolated fraction, at c16
   * - ``scan_en``, ``test_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, in, in, out
     - east
     - Scan

Read port
---------

A request is accepted at a rising edge where ``rd_req_valid`` and
``rd_req_ready`` are both 1. Its response is presented five clocks later with
``rd_rsp_valid`` when ``rd_rsp_ready`` has been held high, and waits in the
response queue otherwise. Responses leave in request order. ``rd_req_ready``
is 0 while the sample domain is in reset or resuming, and while the response
queue could not take every request in flight. A bank or row beyond the map in
use returns whatever the bank contains. Requests may be accepted in every
clock.

A read and a write of one word in one clock return the data written in that
clock. Reads never disturb writes, and two reads of one bank in successive
clocks are both served.

Register port
-------------

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until it sees ``reg_ack``. ``reg_ack`` is
asserted for one cycle, the cycle after the request is taken, with
``reg_rdata`` for a read (0 for a write). The requester may start the next
request in the cycle after the acknowledge, so a transfer takes two cycles. No
request is taken while ``rst_reg_n`` is low or during the eight cycles of the
resume period. Unmapped addresses read 0 and ignore writes.

``REVISION`` is the design's revision. Each of its four bits comes from a
tie cell of its own beside the read mux, so a change in metal alone can set
it (integration notes, section *ECOs*).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x00
     - ``ID``
     - read
     - bits 31:4 0x5452473, bits 3:0 ``REVISION`` (3), so 0x54524733.
       In the 100 MHz grade bits 31:4 are 0x5452483 and ``REVISION`` is 2,
       so 0x54524832.
   * - 0x01
     - ``CONTROL``
     - write
     - bit 0 ``ARM``, bit 1 ``DISARM``, bit 2 ``CLEAR_ERROR``, bit 3 ``POP``,
       and reads 0
   * - 0x02
     - ``STATUS``
     - read
     - bit 0 ``ARM_REQUESTED``, bit 1 ``ARMED``, bit 2 ``REFUSED``, bit 3
       ``ERROR``, bit 4 ``RECORD_VALID``, bit 5 ``SAMPLE_RESET``, bit 6
       ``ACKNOWLEDGED``, bit 7 ``POP_EMPTY``
   * - 0x03
     - ``TRIGGER``
     - read, write
     - bit 0 single (1) or normal (0); bits 2:1 B mode (0 none, 1 delay, 2
       count, 3 refused at arm); bits 5:4 A channel; bits 7:6 B channel
   * - 0x04
     - ``B_PARAM``
     - read, write
     - bits 15:0, the B delay in samples or the B count
   * - 0x05
     - ``HOLDOFF``
     - read, write
     - bits 23:0, in samples
   * - 0x06
     - ``BANK_MAP``
     - read, write
     - bits 1:0 group size (0: four groups of one pair, 1: two of two, 2: one
       of four, 3 refused at arm); bits 3:2, 5:4, 7:6, 9:8 the channel of
       groups 0 to 3
   * - 0x07
     - ``PRE``
     - read, write
     - bits 10:0, words before the trigger word
   * - 0x08
     - ``POST``
     - read, write
     - bits 10:0, words after the trigger word
   * - 0x10 + 4N
     - ``LEVELS`` of channel N
     - read, write
     - bits 7:0 A level, 15:8 A hysteresis, 23:16 B level, 31:24 B
       hysteresis
   * - 0x11 + 4N
     - ``QUALIFIER`` of channel N
     - read, write
     - bits 1:0 kind (0 edge, 1 glitch, 2 pulse width, 3 runt), bit 2 slope,
       bits 5:4 decimation (0 full, 1 alternate, 2 peak, 3 refused at arm)
   * - 0x12 + 4N
     - ``WIDTHS`` of channel N
     - read, write
     - bits 15:0 ``W1``, bits 31:16 ``W2``
   * - 0x20 to 0x23
     - ``RECORD0`` to ``RECORD3``
     - read
     - The offered record, 0 while ``RECORD_VALID`` is 0

Writable fields read back as written, and unused bits read 0. Every register
resets to 0 with ``rst_reg_n``.

Record words
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - ``RECORD0``
     - 31:0
     - timestamp bits 31:0
   * - ``RECORD1``
     - 15:0
     - timestamp bits 47:32
   * - 
     - 21:16
     - fraction
   * - 
     - 23:22
     - trigger's channel
   * - 
     - 31:24
     - triggers dropped since the previous accepted one or since arm,
       saturating at 255
   * - ``RECORD2``
     - 10:0, 26:16
     - positions of channels 0 and 1 (0 for a channel that is not recording)
   * - ``RECORD3``
     - 10:0, 26:16
     - positions of channels 2 and 3

Arm and disarm
~~~~~~~~~~~~~~

Writing ``ARM`` sets ``ARM_REQUESTED``. The sample side checks the settings,
and either starts (``ARMED`` and ``ACKNOWLEDGED`` rise) or refuses. It takes
the request at most five ``clk_sample`` cycles after the ``ARM`` write (for a
re-arm, after the old acknowledge has fallen, section *Both resets*), and
refuses it one clock later or starts 21 clocks later. ``ARMED`` and
``ACKNOWLEDGED`` follow within three ``clk_reg`` cycles, and ``REFUSED``
within four. A refused arm sets ``REFUSED`` and ``ERROR`` and clears
``ARM_REQUESTED`` by itself. Arm is refused for B mode 3, a B count of 0 in
count mode, group size 3, a channel in two groups, a full-rate channel with
one pair, decimation 3 in a recording channel, or ``PRE + POST + 1`` over a
recording channel's ring depth. ``REFUSED`` clears at the next ``ARM``.

Writing ``DISARM`` clears ``ARM_REQUESTED``. The sample side stops, and
``ARMED`` and ``ACKNOWLEDGED`` fall. In single mode ``ARMED`` falls by itself
once the record is complete, while ``ARM_REQUESTED`` and ``ACKNOWLEDGED``
stay high until ``DISARM``. ``ARM`` while ``ARM_REQUESTED`` is 1, or
``DISARM`` while it is 0, does nothing.

Writes to ``TRIGGER``, ``B_PARAM``, ``HOLDOFF``, ``BANK_MAP``, ``PRE``,
``POST`` and each channel's ``LEVELS``, ``QUALIFIER`` and ``WIDTHS`` are
refused while ``ARM_REQUESTED`` or ``ACKNOWLEDGED`` reads 1. The channel
fields of ``BANK_MAP`` for groups that the group size leaves unused are
ignored. A refused write changes nothing and sets ``ERROR``. When one
``CONTROL`` write sets both ``ARM`` and ``DISARM``, ``DISARM`` wins.

Records
~~~~~~~

``RECORD_VALID`` rises when a record has been copied from the sample side.
Writing ``POP`` clears it. The pop reaches the sample side at most five
``clk_sample`` cycles after the ``POP`` is taken, and the next complete
record is offered one clock later. The register side copies an offer once
its toggle has differed for two ``clk_reg`` cycles with the sample side out
of reset throughout, so the record is copied within five ``clk_reg`` cycles
of the offer. A read of a record word in the same cycle as its copy changes
is not possible, since the copy changes only while ``RECORD_VALID`` is 0. A
trigger that the sample side cannot accept, for example because the FIFO is
full, is dropped and counted (specification, *Record writer*).

A ``POP`` acts on ``RECORD_VALID`` as the register holds it in the cycle of
the write. At 1 it pops the record and sets neither ``POP_EMPTY`` nor
``ERROR``. At 0 it pops nothing, sends no pop to the sample side, and sets
both bits. A record that is copied in the cycle of such a ``POP`` therefore
stays valid. A second ``POP`` in the transfer right after one that popped a
record always finds ``RECORD_VALID`` at 0, since the next record cannot have
been copied yet, so it sets both bits. A later ``POP`` may find the next
record and pop it, depending on the FIFO and the two clocks.

Errors
~~~~~~

``ERROR`` has three causes, and ``REFUSED`` and ``POP_EMPTY`` tell them
apart. ``CLEAR_ERROR`` clears ``ERROR`` and ``POP_EMPTY``, and ``rst_reg_n``
clears all three.

.. list-table::
   :header-rows: 1

   * - Event
     - ``ERROR``
     - ``REFUSED``
     - ``POP_EMPTY``
   * - Arm refused by the sample side
     - 1
     - 1
     - kept
   * - Settings write refused
     - 1
     - kept
     - kept
   * - ``POP`` while ``RECORD_VALID`` is 0
     - 1
     - kept
     - 1
   * - ``CLEAR_ERROR``
     - 0
     - kept
     - 0

A cause in the same cycle as ``CLEAR_ERROR`` wins. When one write holds
``CLEAR_ERROR`` and a ``POP`` that finds no record, ``ERROR`` and
``POP_EMPTY`` both end at 1.

Both resets
~~~~~~~~~~~

During a ``clk_reg`` reset the sample side keeps acquiring. Once the register
side is back it reads ``ARM_REQUESTED`` and ``ACKNOWLEDGED`` as the sample
side holds them, and ``RECORD_VALID`` rises again for the same oldest record,
since no pop reached the sample side. During a sample reset, the register
side shows ``SAMPLE_RESET``, clears ``ARM_REQUESTED``, ``ARMED``,
``ACKNOWLEDGED`` and ``RECORD_VALID``, and takes no offer. A record being
read at that moment is lost. A ``POP`` while ``SAMPLE_RESET`` reads 1
therefore sets ``POP_EMPTY`` and ``ERROR``. The register side sees a sample
reset only once its synchronizer has passed it on, a few ``clk_reg`` cycles
after the reset starts, and in those cycles a ``POP`` still finds a valid
record and pops it. The register port keeps answering during a sample reset,
since it never waits for the sample domain, and ``ARM`` is ignored while
``SAMPLE_RESET`` is 1. A register request that meets a ``clk_reg`` reset is
answered after the resume period.

A new ``ARM`` after a disarm or a refusal sets ``ARM_REQUESTED`` at once, and
the request crosses once the old acknowledge has fallen. After a re-arm, a
record copy left from the previous acquisition stays readable, and its
``POP`` removes nothing from the new FIFO.

100 MHz grade
-------------

The 100 MHz grade (``snowpack_trg_100`` with its partition
``trg_channel_100``) has the ports and registers given above and behaves as
the 80 MHz grade except for the clock, its reset lengths and its ``ID``
(register table). ``clk_sample`` runs at 10 ns and ``clk_reg`` keeps 20 ns,
so a register transfer of two ``clk_reg`` cycles takes four sample clocks. A
read still takes five clocks. The integration notes give the grade's port
budgets in section *The 100 MHz grade*, and the specification gives its
reset lengths in section *Resets and crossings at 2:1*.
