Top: the record capture clock and the clock tree
================================================

Release 1.1 had about 570 hold cells on the record words between the
partitions and the crossbar, and a clock tree of 1,779 cells that carried
most of the idle power. These runs find the cause of each from the clock
arrivals and the class report, and change the flow where the cause lies. The
trials ran the top from synthesis to GDS on the partition's release views;
power figures marked as estimates use the flow's own extraction and the
release 1.1 activity, and compare trials with each other only.

Record capture
--------------

Three things were read on the release 1.1 layout, at ff in ``func``:

* The clock. The partitions' registers take it at 1.28 to 1.32 ns (clock
  pin at 0.67 to 0.71 ns, and 0.61 ns inside, which the partition's fast
  view gives as its clock tree path). The crossbar's capture registers take
  it at 1.40 to 1.42 ns, at the end of a branch: the tree reaches each
  channel's capture gate at about 1.27 ns through a leaf buffer of its own,
  and two or three inverter levels follow the gate.
* The partition's output path. From the clock pin to ``rec_data`` takes
  0.87 to 0.89 ns, of which 0.61 ns is the partition's tree and the rest the
  output register and its buffer. Nothing in it is unusually fast.
* Where the capture registers stand. They are in the spine, 0 to 250 um from
  the partitions' east edges, so the wire adds little delay.

So the capture registers are clocked about 0.1 ns after the registers that
launch the record word, the path is short, and after the tree the hold slack
of the record bits was 0.06 to 0.20 ns, under the flow's hold margin of
0.15 ns. Repair then padded most bits with one or two buffers (636 hold cells
ending at the capture registers in the class report). The record interface's
hold margin against its budget was 0.012 ns at ff, the least of any
interface.

The fix is at the clock. ``flow/snowpack_trg/post_cts.tcl`` finds each
channel's capture gate and its registers by query after the tree is built,
takes the worst hold slack of the registers' data pins, and moves the gate's
clock pin up its branch, to the first net of the same sense whose arrival
gives the registers the flow's margin and ``CAPTURE_HOLD_GUARD``. A leaf
buffer left without loads is removed. Timing repair runs after the move.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold cells at the capture registers' data pins
     - All hold cells
     - Port skew at ss (ns)
   * - Release 1.1 (0.5 ns limit)
     - 569
     - 1,103
     - 0.241
   * - 0.5 ns limit, capture moved, guard 0.15 ns
     - 0
     - 437
     - 
   * - 1.0 ns limit, bounded tree, capture moved, guard 0.15 ns
     - 160
     - 1,271
     - 0.510 (fails)
   * - As above, moves held to 0.35 ns before the mean register at ss
     - 302
     - 1,532
     - 0.349
   * - As above, guard 0.25 ns (kept; release 1.2)
     - 166
     - 1,276
     - 0.318

The third trial moved the gates by 0.25 ns at ff, which is about 0.6 ns at
ss, and sign-off's clock check failed one capture register that lies on a
scan port path: 0.51 ns ahead of the mean, against 0.5 ns. The hook now
stops a move before the capture registers take the clock more than
``CAPTURE_EARLY_LIMIT`` (0.35 ns) ahead of the mean register at the slow
corner. With that bound all four gates stop one level short of what the
guard asks, and 166 hold cells stay on record bits (the class report counts
196 at the capture registers with their scan inputs, against 636). They are
the share of the flow's 0.15 ns hold margin that the port skew limit leaves
to padding, not a negative hold slack.

Clock tree
----------

The class report of release 1.1 gives the tree by clock and branch (power at
tt from the sign-off command's extraction and the release activity):

.. list-table::
   :header-rows: 1

   * - Part
     - Sinks
     - Cells
     - Leaf fan-out (mean)
     - Levels
     - Wire (mm)
     - Workload (mW)
     - Idle (mW)
   * - ``clk_sample``, all
     - 5,938 registers, 111 gates, 20 macro pins
     - 1,727
     - 4.5
     - 13
     - 201.6
     - 6.69
     - 3.59
   * - ``clk_sample``, ungated part
     - 431 registers, 111 gates, 4 partitions
     - 157
     - 7.2
     - 12
     - 35.0
     - 3.35
     - 3.35
   * - ``clk_reg``, all
     - 523 registers, 2 gates
     - 52
     - 16.3
     - 6
     - 8.0
     - 0.20
     - 0.20

No clock gate has its enable on for more than half of the idle window (0 of
113), so nothing behind a gate runs while the trigger is disarmed. The idle
figure is the ungated part of ``clk_sample``, which must reach 111 gates,
431 ungated registers and the four partitions across the die.

The tree had one cell for every 3.5 sinks, and ``clk_sample``'s leaves drove
4.5 registers on average where ``clk_reg``'s drove 16. The tree builder was
spending skew on data paths, which needs a leaf for every few registers. On
the release placement, the tree alone was built again with other settings:

.. list-table::
   :header-rows: 1

   * - Setting
     - Tree cells on ``clk_sample``
     - Wire (mm)
   * - As released
     - 1,727
     - 190.7
   * - Clusters of 32 sinks within 80 um
     - 1,648
     - 184.2
   * - Clusters of 64 sinks within 150 um
     - 1,116
     - 190.5
   * - Clusters within 300 um
     - 1,082
     - 184.2
   * - Skew bounded at 0.3 ns
     - 993
     - 185.9
   * - Skew bounded at 0.3 ns, clusters within 300 um
     - 926
     - 176.8

In the whole flow at the 1.0 ns limit the cluster size had no effect once
repair had run (1,718 to 1,862 cells), while the bound kept its effect. The
tree's skew is now bounded at 0.3 ns (``CTS_SKEW_LIMIT``). Compared on the
same placement settings, estimates:

.. list-table::
   :header-rows: 1

   * - Tree at the 1.0 ns limit
     - Cells
     - Leaf fan-out (mean)
     - Workload (mW)
     - Idle (mW)
   * - Unbounded
     - 1,768
     - 5.0
     - 6.85
     - 4.21
   * - Bounded at 0.3 ns
     - 1,033
     - 9.7
     - 6.70
     - 3.66

The tree's power follows its wire and the registers' clock pins more than
its cell count, so the bound takes 40% of the cells and a little of the
power. The ungated part stays the largest share of the idle figure. Its
depth is set by the partitions' insertion delay (1.55 to 1.65 ns at ss), to
which the top's registers are balanced, and its wire by where the 111 gates
stand. Neither was changed.

Measured in the release runs, with the sign-off command's tt parasitics and
each layout's own activity (run record ``release_1_2``):

.. list-table::
   :header-rows: 1

   * - Tree
     - Cells
     - Leaf fan-out on ``clk_sample`` (mean)
     - Workload (mW)
     - Idle (mW)
   * - Release 1.1, unbounded, 0.5 ns limit
     - 1,779
     - 4.5
     - 6.448
     - 3.546
   * - Release 1.2, bounded, 1.0 ns limit
     - 878
     - 11.2
     - 6.442
     - 3.926

The tree has half its cells and the same workload power. Its idle power rose
by 0.38 mW: the ungated part of the balanced tree carries longer wire
(40.5 mm against 35.0 mm), though the whole tree has less (179.8 mm
against 201.6 mm).

Not checked
-----------

The cluster trials were judged on the tree builder's own figures before
repair. The port skew bound was set from one failing trial; the release run
shows the margin it leaves.
