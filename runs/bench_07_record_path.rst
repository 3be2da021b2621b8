Bench of the record path change
===============================

Three faults of the record path were mended in both grades' RTL (commit
``d893eb9``): records took the live settings of a later arm request, a
trigger by delay or count could name a window with a gap, and a sample reset
could show a popped record again for one ``clk_reg`` cycle. Each mend has a
check that fails on the RTL before it. The pre-mend RTL is release 1.6's
(commit ``7139c83``, with revision 2's patch for the 80 MHz grade), run with
a design description that names it and the new bench.

Top-level bench
---------------

The locked bench and cases are unchanged. ``tb_80/bench.patch`` now holds
revision 2's checks, the new ``ID`` and the checks below, and the control
run loads a new case, ``tests/cases/record_path.hex``, after its own
sessions. The reference model generates it, and regenerating every locked
case with the changed model gives each file byte for byte.

.. list-table::
   :header-rows: 1

   * - Sessions
     - Case
     - What is compared
   * - 14, 15
     - four records complete and wait; ``DISARM``; new ``TRIGGER`` (A on
       another channel, B mode 3), ``BANK_MAP`` and ``PRE``; ``ARM`` is
       refused
     - ``REFUSED``, ``ERROR`` and ``ARM_REQUESTED``; every word of each kept
       record and its window with the kept settings
   * - 16, 17
     - three records wait; legal new settings; one ``CONTROL`` write with
       ``ARM`` and ``POP``
     - every word of the copy offered before the arm empties the FIFO, then
       the new acquisition's records
   * - 18, 19
     - pops held until the writer stops; words lost in the stop; a trigger
       by delay (18) and the N-th B event (19) 20 words after the resume
     - the trigger is dropped and the next record counts it
   * - 20, 21
     - as 18 and 19, with every channel's valid low through the whole stop,
       so that no word is lost
     - the trigger is accepted and its window, 30 words before the stop and
       20 after, is read and compared

The locked ``resets`` run's case S3 places ``rst_sample_n`` so that its
indication reaches ``clk_reg`` one clock after the offer toggle rises, and
expected a ``STATUS`` read to show ``RECORD_VALID`` with ``SAMPLE_RESET``.
The register side now takes no offer that changed less than two clocks
before the indication, so the patch expects ``SAMPLE_RESET`` without
``RECORD_VALID`` there. That is the one locked expectation that the change
reaches: run ``resets``, case S3, task ``offer_into_sample_reset`` of
``tb/snowpack_trg_tb_resets.svh``. The placement checks are kept, and
``+corrupt_case=S3`` still makes the run fail.

.. list-table::
   :header-rows: 1

   * - RTL
     - Runs passed
     - Lines that fail
   * - Mended, 80 MHz
     - 12 of 12 (16.8 s together)
     - 
   * - Release 1.6 with revision 2
     - 0 of 12 (each run also fails on ``ID``)
     - ``kept record 1 of session 14 reads 0003fb07 00230000 00fa0000
       00fa0000, expected 0003fb07 00e30000 00fa0000 00fa0000``; session 16
       ``... 01050105 01050105, expected ... 00fa00fa 00fa00fa``; sessions 18
       and 19 ``unexpected record at sample 386341`` with a window of 119
       words differing; S3 ``STATUS 0x31 (acknowledged 1), expected
       SAMPLE_RESET and RECORD_VALID 0``
   * - Mended, but a stopped clock without a word restarts the fill
     - 11 of 12
     - control: ``session 20: expected record at sample 482348 never came``,
       and the same for session 21
   * - Mended, 100 MHz grade
     - 9 of 12
     - ``overflow``, ``sequencer`` and ``resets`` fail as before (run record
       ``bench_06_grade_100``); the control run passes with every new
       session

Register file bench
-------------------

A simulation resolves both synchronizers on one edge, so the top-level bench
cannot put the offer toggle a cycle ahead of the sample reset indication on
their way out of two synchronizers. ``make register-file-bench`` drives the
register file alone, on both grades' files, and places them. It takes 55 s,
almost all of it two builds.

.. list-table::
   :header-rows: 1

   * - Case
     - Placement
     - Expected
   * - 1
     - normal offers in both directions, both read parities
     - each record read back, ``POP`` flips the pop toggle, copy four
       ``clk_reg`` edges after the toggle changes at the synchronizer's
       input, when its first stage captures at the first edge
   * - 2, 3
     - toggle falls from 1 (2) or rises from 0 (3) one cycle before the
       reset indication falls
     - ``RECORD_VALID`` never reads 1, the record words read 0, a ``POP``
       sets ``POP_EMPTY`` and ``ERROR``
   * - 4
     - toggle and indication in the same cycle, or the toggle a cycle after
     - as 2 and 3; after the reset, offers are taken
   * - 5
     - a record copied and not popped when the indication falls
     - from the first edge that sees it, as 2 and 3
   * - 6
     - a new offer two or three cycles before the indication falls
     - from the first edge that sees it, as 2 and 3

On release 1.6's register files, cases 2, 3, 5 and 6 fail in both grades
(``STATUS at edge fall+1 read 0x00000030, expected 0x00000020``, the record
words returned, ``STATUS after the POP at edge fall+1 read 0x00000020,
expected 0x000000a8``), and cases 1 and 4 pass. On the mended files every
case passes, 12,895 checks a grade. Seven planted faults (a late toggle, a
moved record, a lost pop, a stopped clock, a wrong ``ID``, a late reset
fall, a stale offer) are each caught.

What is not covered
-------------------

* The bench's S3 result no longer shows by itself that the one-clock skew
  occurred; the placement checks and the pre-mend failure show it.
* Sessions 20 and 21 rest on the model's stop timing, which sessions 18 and
  19 pin down. A stop one clock later than the model's would leave them
  without a stop, and they would pass on both RTLs.
* The record path case runs at fixed clocks after the control run's own
  sessions, and was generated for the 80 MHz ratio. It passes at 10 ns.
* The release 1.6 RTL of the 100 MHz grade was not run against the new
  top-level checks; its register file was, in the register file bench.
