Channel partition: clock tree, global route and early abstract
==============================================================

Setup was met at placement, so the placed partition went on through the clock
tree (``make cts-trg_channel``) and global routing (``make grt-trg_channel``),
and its early abstract was written from the placed database
(``make abstract-trg_channel``).

Clock tree
----------

The tree builder skips its own timing repair. The hook after the tree reads
the constraints again with the tree built, so the port budgets count from the
mean clock arrival (``-reference_pin``), and then repairs setup and hold at
both corners with a hold margin of 0.1 ns. The stage took 1.3 s.

.. list-table::
   :header-rows: 1

   * - Tree
     - Value
   * - Sinks
     - 1951
   * - Clock buffers
     - 140
   * - Latency at ss
     - 1.416 to 1.433 ns
   * - Skew
     - 17.7 ps
   * - Largest slew at a register
     - 151.8 ps
   * - Clock wire
     - 18.8 mm
   * - Hold misses before repair
     - 133 endpoints

The hold misses were the input paths from the samples and the reset, whose
minimum delay of 0 ns meets a clock that now arrives 1.4 ns late. The repair
resized 129 cells and added 6 buffers (1% of the area).

Global route
------------

Global routing on met1 to met4 took 1.0 s and ended with no overflow and
392.5 mm of wire. Its most used layer is met3, which carries the east and west
pins. The tools' own lines for the tree and the route are in the
"Log excerpts" document of ``tools/``, section "Channel partition".

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks used
     - Overflow
   * - met1
     - 41.8%
     - 0
   * - met2
     - 46.9%
     - 0
   * - met3
     - 69.6%
     - 0
   * - met4
     - 24.3%
     - 0

Timing
------

Timing after the tree uses the propagated clock and, after global routing,
wires from the global routes. Slack is in ns, and utilization counts standard
cells over the core without the taps.

.. list-table::
   :header-rows: 1

   * - Stage
     - Mode
     - Setup, ss
     - Hold, ss
     - Hold, ff
     - Cell area (um2)
     - Utilization
   * - Placement
     - func
     - +0.655
     - -0.467
     - -0.164
     - 79480
     - 64.5%
   * - Clock tree
     - func
     - +0.647
     - +0.386
     - +0.101
     - 81952
     - 66.5%
   * - Global route
     - func
     - +0.672
     - +0.452
     - +0.103
     - 82046
     - 66.5%
   * - Global route
     - shift
     - +14.142
     - +0.452
     - +0.103
     -
     -
   * - Global route
     - flow
     - +0.672
     - +0.273
     - +0.103
     -
     -

After global routing the worst setup path is ``scan_in`` to the scan data pin
of ``u_interpolator.g_step[2].valid``, the first flop of a chain, with its
10 ns budget, and next ``u_decimator.rec_data[17]`` to ``scan_out[0]``. The
worst hold slack at ff is 0.10 ns on the sample input registers
(``input_samples[54]`` and others), which is the repair's margin. The last
netlist, of global routing, was proved equal to the RTL in both ``test_mode``
settings (``make equivalence-trg_channel``, 3 s). A copy of it with one
``nand2_1`` turned into a ``nor2_1`` failed as not equivalent (exit 1), and
a proof with ``test_mode`` left free gave no answer (exit 2, a possible pulse
on the clear behind the reset bypass), which also fails the target.

Early abstract
--------------

``make abstract-trg_channel`` wrote the views of the placed partition
(``3_place``) to ``build/trg_channel/abstract``: ``trg_channel.lef`` (505.92 x
252.96 um, signal pins on met3, VDD and VSS on the met4 straps) and
``trg_channel_slow.lib``, ``trg_channel_typical.lib`` and
``trg_channel_fast.lib``. Each corner was written in a session of its own,
with only that corner's Liberty loaded and from a copy of the constraints
without ``set_driving_cell``. The clock is ideal in these views, so they carry
no insertion delay. Views from the clock tree stage (``make abstract
ABSTRACT_SOURCE=4_cts``) go to ``build/trg_channel/abstract_4_cts`` and carry
the 1.4 ns of latency that the top's tree has to balance.

Not done
--------

Detailed routing is not part of this run. One trial of it on a copy in
``build/flow_scratch`` ended with no router violations and no antenna
violations at 66.5% utilization, but its results were not checked further.
Sign-off was not run on the partition.
