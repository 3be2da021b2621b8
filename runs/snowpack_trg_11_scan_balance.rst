Top: balanced scan chains
=========================

In release 1.2 the test time was set by chains 8 and 9, which held the top's
own ``clk_sample`` registers, 2,969 each. The eight partition chains held
976 or 975 and chain 10 (``clk_reg``) 523, so for two thirds of each load
the partition chains shifted fill. These runs balance the ten ``clk_sample``
chains at the top, on the same eleven ports, with the RTL, the bench and
the partition unchanged.

Trial s1 ran the top from placement to GDS on the partition rebuilt with the
new stitch script (the partition's DEF, netlist, LEF and timing views were
byte-identical to release 1.2's, and its GDS equal apart from the dates in
its header records). Trial s1b repeated it at four threads and gave the same
global route. Power figures of the trial use the release 1.2 activity on the
new netlist (95% of the pins annotated) and the trial's own sign-off
parasitics, so they are estimates that compare the two layouts only. The
release run's figures are in record ``release_1_3``.

Stitch
------

The scan stitch runs after global placement. It now reads the partition's
chain table (``trg_channel_scan_chains.csv``, written by the partition's
own stitch) and finds each partition's scan output pins by query. The ten
``clk_sample`` chains get the same length where they can: 13,742 registers
in all, 1,375 a chain. Each partition takes the top registers nearest the
middle of its two scan output pins, closest pairs first, as many as its two
chains need, and splits them from south to north between its chains in the
order of the pins. Each chain runs on from the partition's ``scan_out`` pin
through its share, ordered in strips from the pin, and the chain's port is
driven from the last register through a buffer. Chains 8 and 9 take the rest
as before. The rule that no chain ends on a synchronizer's first stage, and
the preference for a register with a reset at the end, hold for every
segment. The stitch writes the table below (``3_scan_chains.csv`` in the
results, and ``snowpack_trg_scan_chains.csv`` in ``final/`` and in the
hand-off).

The segments go after the partition's ``scan_out`` rather than ahead of its
``scan_in``. The partition's chains start and end on its output registers at
the east edge, which launch the record word into the crossbar's capture
registers, and the capture registers take the clock ahead of the partitions'
registers (record ``snowpack_trg_10_capture_clock_tree``). A top register
that captures from the partition pin therefore gains hold margin from that
offset, where one that launched into the partition's first register would
lose it.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Release 1.2
     - Trial s1: partition chain
     - Top segment
     - Length
   * - 0, 2, 4, 6
     - ``clk_sample``
     - 976
     - ``u_channelc`` chain 0, 976
     - 399
     - 1,375
   * - 1, 3, 5, 7
     - ``clk_sample``
     - 975
     - ``u_channelc`` chain 1, 975
     - 400
     - 1,375
   * - 8, 9
     - ``clk_sample``
     - 2,969
     - none
     - 1,371
     - 1,371
   * - 10
     - ``clk_reg``
     - 523
     - none
     - 523
     - 523

The longest ``clk_sample`` chain falls from 2,969 to 1,375 registers. At the
20 MHz shift clock a pattern's load falls from 2,969 to 1,375 cycles, from
148.5 us to 68.8 us.

Joins
-----

Each join runs from the partition's last register (an output register of
its decimator) through the ``scan_out`` pin to the first register of the top
segment. Both are rising-edge ``clk_sample`` registers. The path was timed
flat (``make flat-timing`` with the trial's parasitics and the script of
``flow/check/flat_timing.tcl``, one report for each join pin) in ``shift``.

.. list-table::
   :header-rows: 1

   * - Join
     - First top register
     - ff: data at SCD, hold required, slack (ns)
     - ss: hold slack (ns)
     - ss: setup slack (ns)
   * - ``u_channel0/scan_out[0]``
     - ``u_write_crossbar.capture[0].word[2]``
     - 1.606, 1.245, +0.362
     - +1.379
     - +47.30
   * - ``u_channel0/scan_out[1]``
     - ``u_write_crossbar.capture[1].word[52]``
     - 1.584, 1.245, +0.339
     - +1.277
     - +47.41
   * - ``u_channel1/scan_out[0]``
     - ``u_write_crossbar.capture[2].word[72]``
     - 1.607, 1.207, +0.401
     - +1.454
     - +47.15
   * - ``u_channel1/scan_out[1]``
     - ``u_write_crossbar.capture[2].word[54]``
     - 1.565, 1.205, +0.360
     - +1.326
     - +47.27
   * - ``u_channel2/scan_out[0]``
     - ``u_sequencer.select_lane_held[0]``
     - 1.669, 1.321, +0.347
     - +1.306
     - +47.21
   * - ``u_channel2/scan_out[1]``
     - ``u_sequencer.holdoff_lanes[11]``
     - 1.617, 1.320, +0.297
     - +1.127
     - +47.35
   * - ``u_channel3/scan_out[0]``
     - ``u_sample_control.cfg_data[14]``
     - 1.590, 1.259, +0.331
     - +1.238
     - +47.35
   * - ``u_channel3/scan_out[1]``
     - ``u_sample_control.cfg_data[20]``
     - 1.546, 1.259, +0.287
     - +1.103
     - +47.46

The partitions' registers take the clock at 1.23 to 1.39 ns at ff, and the
top registers at the joins within about 0.1 ns of them, so the data reaches
each join 0.29 to 0.40 ns after the capture register's hold requirement.
A lockup latch would add half a period of hold margin where 0.29 ns is
already there, and a cell and a change of clock edge inside every chain,
so there is none. The register's place in the tree was left as the tree
builder put it. Hold repair was enough: the flow's repair, which times the
scan paths with ``scan_en`` free and keeps a 0.15 ns margin, put one
``clkbuf_1`` on each of the two joins of ``u_channel2`` and none on the
others.

Wire
----

``make scan-wires`` traces every chain of a routed database and sums the
routed length of the nets that carry scan data alone, the pin-to-pin
distance of the hops whose net also feeds logic (every register-to-register
hop here), and the links to the partitions' pins.

.. list-table::
   :header-rows: 1

   * - Figure (um)
     - Release 1.2
     - Trial s1
   * - All chains
     - 153,791
     - 151,273
   * - Chains 8 and 9
     - 63,729 and 55,644
     - 34,343 and 29,769
   * - Links from ``scan_in`` ports to partition pins
     - 10,591
     - 10,262
   * - Links from partition ``scan_out`` pins
     - 12,082 (to the south ports)
     - 535 (to the first top register)

The south-edge ports still reach the partitions' east-edge scan inputs over
0.7 to 1.9 mm each. In place of the links back to the ports, the segments'
last registers now reach the ports, over up to 2.0 mm (chain 7). The scan
input with the least setup margin is ``u_channel3/scan_in[0]``, 12.998 ns
outside against the 14.0 ns budget in ``shift`` at ss (margin +1.002 ns,
+0.821 ns in release 1.2), so these routes cost no timing that matters. The
chains' wire is 1.6% shorter in all.

Boundary and timing
-------------------

Flat timing of trial s1 passes in both modes at ss and ff: ``func`` setup
+0.514 ns at ss and hold +0.121 ns at ff, ``shift`` setup +9.054 ns at ss
and hold +0.121 ns at ff. Partition scan interfaces, from the boundary
report (``flat_timing: boundary`` lines):

.. code-block:: text

   func  ss  scan input worst outside delay 4.998 ns, budget 10.000 ns, margin 5.002 ns, at u_channel3/scan_in[0]
   func  ff  scan output earliest outside delay 0.155 ns, hold budget 0.000 ns, margin 0.155 ns, at u_channel3/scan_out[0]
   shift ss  scan input worst outside delay 12.998 ns, budget 14.000 ns, margin 1.002 ns, at u_channel3/scan_in[0]
   shift ss  scan output worst outside delay 0.736 ns, budget 14.000 ns, margin 13.264 ns, at u_channel1/scan_out[0]
   shift ff  scan input earliest outside delay 0.195 ns, hold budget 0.000 ns, margin 0.195 ns, at u_channel0/scan_in[1]
   shift ff  scan output earliest outside delay 0.155 ns, hold budget 0.000 ns, margin 0.155 ns, at u_channel3/scan_out[0]

The scan output's hold margin at ff fell from 0.262 ns to 0.155 ns, since a
register now captures beside the pin where the port had 0 ns of minimum
delay across about 1 mm of wire. The record word's rose from 0.111 ns to
0.159 ns. Sign-off's timing groups on the trial (``--only
slack,electrical,clocks``) passed, with setup +0.515 ns and hold +0.121 ns.

Cost by class
-------------

From ``make cell-classes`` on the trial (estimates, as above):

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2: cells, area (um2), workload, idle (mW)
     - Trial s1
   * - Synthesized
     - 18,933, 276,489, 10.461, 2.024
     - 18,685, 273,924, 10.479, 2.031
   * - Logic rebuilt by timing repair
     - none
     - 317, 2,126, 0.020, 0.000
   * - Repair buffers
     - 7,279, 39,657, 4.670, 0.437
     - 6,729, 37,252, 4.526, 0.436
   * - Hold cells
     - 1,276, 5,542, 0.166, 0.000
     - 712, 2,819, 0.017, 0.000
   * - Clock tree
     - 878, 10,710, 6.443, 3.926
     - 1,145, 12,304, 6.574, 3.803
   * - Standard cells in all
     - 332,398 um2, 21.739, 6.388
     - 328,425 um2, 21.617, 6.271

The stitch changes only the scan data nets, so every difference comes from
the layout steps after it. Of the hold cells, those on scan paths into the
record FIFO fell from 861 to 565, and those at the crossbar's capture
registers from 196 to 26. The rest moved by a few each. The clock tree has
267 more cells for the same sinks and skew bound (1,082 ``clk_sample``
buffers and inverters against 833), so the tree builder's result moved with
the placement. Its workload power rose 0.13 mW and its idle power fell
0.12 mW. The top's standard-cell area fell 1.2% and its workload power 0.6%.

Global route
------------

Global routing of trial s1 ended with 9 tracks of overflow on 8 edges, in
the read channel between bank rows 1 and 2 at x 1,221 to 1,263 um, just past
the 120 um mouth blockage, and one edge at x 1,070 um, against 6 at the same
places in release 1.2. The channel's nets are the far banks' write data and
their repair buffers. The scan hops that touch the mouth numbered 86 in both
layouts, with 1,680 um of wire against 1,788 um, and the cells placed there
were of the same kinds and numbers, so the change follows from the cells that
the steps after global placement placed and sized differently. Two layout
trials aimed at the mouth did not help:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Overflow (tracks)
   * - s1, s1b
     - balanced chains, 120 um mouth blockage, 8 and 4 threads
     - 9
   * - s3
     - mouth blockage 140 um
     - 11
   * - s2
     - mouth blockage 160 um
     - 20
   * - s4
     - a 40 um band at half density beyond the blockage
     - detailed placement failed its placement check

The overflow stays listed as ``top_global_route`` in ``signoff/pending`` with
these figures. Detailed routing of the trial ended with no violations and
no antenna violations.

Checks
------

``make scan-shift`` now traces each chain statically through both netlists
(``tests/scan_trace.py``) before it shifts. It finds 14,265 registers on the
eleven chains (6,461 in the top and 1,951 in each partition), each on exactly
one, and compares each chain's partition part, own part, length, first and
last register with the stitch's table, and each shifted length with the
table. The shift depth follows the table: the top's check shifted 8,192
cycles deep in release 1.2 and 1,472 now, 16,448 and 3,008 cycles a pass, and
its run took 947 s and now 152 s on the trial's netlists (compile 5 to 6
minutes, unchanged). On the trial's netlists it failed as it must:

.. code-block:: text

   scan_trace: FAIL: snowpack_trg: chain 3 own_length is 400, table gives 399
   scan_trace: FAIL: snowpack_trg: chain 3 length is 1375, table gives 1374
   scan_trace: FAIL: snowpack_trg: chain 3 stops after u_write_crossbar.capture[2].word[61]$_DFF_P_, step 125, with 0 scan loads []
   scan_trace: FAIL: snowpack_trg: 1375 registers not on exactly one chain [...]

The first two lines come from a table with chain 3 one register short, the
last two from a copy of the netlist with one SCD pin moved to another net.
A missing table fails before anything is compiled.

The floorplan check follows each partition chain on through the top's
registers, holds every ``clk_sample`` chain to 1,400 registers from the
partition's table, and has a planted fault that breaks a chain, which it
caught at both levels (``--fault scan_break``). The sign-off command's
equivalence check declares the scan ports as inserted, as before, and its
run on the release layout is in record ``release_1_3``.

Not run on the trial: the sign-off command's full run, the idle ratio, read
latency and sample-to-bank checks. These ran in the release run.
