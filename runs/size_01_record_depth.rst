Size: record FIFO depth
=======================

The record FIFO's depth, ``RECORD_DEPTH``, is the block's size parameter, and
the specification allows 8 to 24 entries. This run counted the cells of both
levels at their first synthesis and chose the depth that comes nearest the
planned total of about 76,000 placed cells.

Run
---

The top was synthesized at ss (1.60 V, 100 C) with the four partitions as
black boxes, at three depths, with constraints that set only the clocks. The
partition was synthesized once by its flow (``make synth-trg_channel``, run
record ``trg_channel_01_synthesis``). The counts include the eight SRAMs
and the four partition instances as one cell each.

.. list-table::
   :header-rows: 1

   * - ``RECORD_DEPTH``
     - Top cells
     - Top registers
     - Four partitions and the top
   * - 8
     - 13,467
     - 4,565
     - 36,371
   * - 16
     - 15,737
     - 5,475
     - 38,641
   * - 24
     - 18,485
     - 6,385
     - 41,389

Each entry costs about 314 cells and 114 registers, so the rest of the top is
about 10,700 cells. The partition has 5,726 cells, a third of the plan's
16,000, because its pulse widths are held as one 16-bit width of the earliest
crossing and 4-bit widths inside the word, and its decimator reads the sample
delay line instead of keeping its own copy.

Decision
--------

``RECORD_DEPTH`` is 24, the depth nearest the planned total. Even so the
synthesized total is about 41,000 cells, not 76,000. No function was added or
removed to move the count.

After layout the counts grow with scan, repair buffers and the clock tree.
The routed partition contains 6,454 cells (run record
``trg_channel_05_route_signoff``), and the placed top 34,283, of which
about 12,000 are buffers for the 0.5 ns slew limit (run record
``snowpack_trg_02_placement``). That gives about 60,100 placed cells
without tap and fill cells, against the plan's 76,000.
