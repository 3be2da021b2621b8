Top: antenna protection and sample budget at the partition pins
===============================================================

Release 1.0 left two faults at the partition boundary. The top decided by a
rule which partition inputs got a diode, and a trial layout broke that rule's
guess on two nets. The samples also arrived 0.244 ns past the partition's
budget, because the top padded every sample net for hold. This record covers
the layout runs that fixed both, and a clock slew miss that a new layout
showed. The RTL is that of release 1.0 without ``rec_wide``.

Runs
----

.. code-block:: sh

   make final-trg_channel abstract-trg_channel
   signoff run signoff/trg_channel.toml --only equiv,structure,crossings,placement,macros,grid,routing,antenna,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,levels,goals -j 4 --out build/so_ch1
   make final-snowpack_trg abstract-snowpack_trg
   signoff run signoff/snowpack_trg.toml --only (the same list) -j 8 --out build/so_top1
   signoff run signoff/snowpack_trg.toml --only antenna,electrical,slack,routing -j 6 --out build/so_top3
   make flat-timing FLAT_TIMING_DIR=build/flat1 FLAT_TOP_PARASITICS=build/so_top1/parasitics FLAT_PARTITION_PARASITICS=build/so_ch1/parasitics

Antenna protection
------------------

The partition's global-route hook now puts a ``diode_2`` at the core edge
beside every input pin, found by query, and the router joins each one to its
pin below met3. Every input of the new abstract declares that diffusion on
met3, where in release 1.0 two inputs had a diode (on met4) and the rest
none:

.. code-block:: text

   release 1.0   inputs without ANTENNADIFFAREA 176, with one on met4 2
   this run      inputs with ANTENNADIFFAREA 0.4347 on met3: 178

   cfg_data[8]   ANTENNAPARTIALMETALSIDEAREA 89.424000 LAYER met3 ;
                 ANTENNADIFFAREA 0.434700 LAYER met3 ;
                 ANTENNAGATEAREA 0.196500 LAYER met3 ;

``cfg_data[8]`` shows why a rule at the top could not see the risk: the
partition's own met3 already gives it a side-area ratio of 455 against the
limit of 400 for a gate alone. With the diffusion declared, the top's
antenna repair and the sign-off check judge it against the diffusion limit.
The top's rule that placed 272 diodes at 68 inputs of each partition is
removed. The sign-off antenna check passed at both levels (``so_ch1``,
``so_top1``).

One diode was not quite enough. On the layout of the clock slew fix below,
the top's own antenna repair had put two diodes on one net that reaches
only a partition input, from a driver that timing repair inserted
(``net1576``, ``rebuffer1576`` to ``u_channel0/cfg_valid``, with a long met4
run). OpenROAD's antenna report on the sign-off run's layout database, with
those two diodes taken out, gave:

.. code-block:: text

   Net: net1576
     Pin:   u_channel0/cfg_valid (trg_channel)
       Layer: met4
         Partial area ratio: 3942.64
         Required ratio: 3843.08 (Side area) (VIOLATED)

So every input now takes two diodes (``INPUT_DIODES``), which the abstract
declares as 0.8694 um2 on met3. On the rebuilt layouts no top diode lies on
a net that reaches a partition input (323 top diodes, each net read from
the final database), and the top's sign-off antenna, electrical, slack and
routing checks pass (``so_top3``). The sign-off report of the released
layouts is in run record ``release_1_1``.

Sample budget
-------------

The partition's minimum sample budget went from 0 ns to -0.3 ns, so its own
flow pads the sample inputs for hold (249 more hold cells). The top's repair
then left every sample net with its plain input buffer. The boundary lines of
the flat timing check at ss, and the hold lines at ff:

.. code-block:: text

   before (release 1.0)
   flat_timing: boundary samples input worst outside delay 6.244 ns, budget 6.000 ns, margin -0.244 ns, at u_channel2/smp_data[6]
   flat_timing: boundary samples input earliest outside delay 0.161 ns, hold budget 0.000 ns, margin 0.161 ns, at u_channel2/smp_data[63]
   after (flat1)
   flat_timing: boundary samples input worst outside delay 5.606 ns, budget 6.000 ns, margin 0.394 ns, at u_channel1/smp_valid
   flat_timing: boundary samples input earliest outside delay 0.071 ns, hold budget -0.300 ns, margin 0.371 ns, at u_channel2/smp_data[82]

The worst path now runs through the top's ``clkbuf_4`` input buffer on
``smp1_valid`` (0.36 ns into about 50 fF) and a launch reference 0.21 ns
later than the partition's mean clock. In release 1.0 the worst path had a
``dlygate4sd3_1`` of 1.24 ns in place of the input buffer.

Clock slew
----------

``so_top1`` failed one check:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 77 s
           fail slew/func/ss_100C_1v60: 7 pins over; worst clkbuf_leaf_24__01211_/A 0.5097 ns (at most 0.5), ...

All seven pins are the driver ``clkbuf_3_4__f__01211_`` (an ``inv_4``) and
the six leaf inverters that it drives, in one gated tree. The flow's own
extraction read 0.488 ns there, and the tree's estimate at the clock tree
stage 0.32 ns. The repair after routing does not touch clock nets. A trial
with the routed repair's extra rounds (in a copy of the build) failed the
same seven pins. The fix is a step after that repair: each clock driver
whose loads see more than 90% of the limit is sized up one drive strength,
legalized, and its nets routed again. On that layout it changed that one
driver (on the rebuilt layout with two diodes an input, no clock net came
over 0.45 ns, and the step changed nothing):

.. code-block:: text

   clock_slew_repair: clknet_3_4__f__01211_ sees 0.488 ns, sky130_fd_sc_hd__inv_4 to sky130_fd_sc_hd__inv_6
   clock_slew_repair: 1 drivers sized up, 4 nets routed again
   PASS  antenna      1 of 1 items passed, 44 s
   PASS  electrical   19 of 19 items passed, 106 s
   PASS  routing      6 of 6 items passed, 131 s

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - One diode an input (``so_ch1``, ``so_top1``, ``flat1``)
   * - Partition setup at ss, hold at ff
     - +0.620, +0.071 ns
     - +0.693, +0.094 ns
   * - Top setup at ss, hold at ff (before the clock slew step)
     - +1.668, +0.134 ns
     - +1.222, +0.130 ns
   * - Flat setup at ss, hold at ff
     - +1.033, +0.123 ns
     - +0.693, +0.079 ns
   * - Partition cell area
     - 82,833 um2
     - 84,500 um2
   * - Global-route overflow: partition, top
     - 4, 10 tracks
     - 1, 7 tracks

The flat setup slack fell to that of the partition's own worst path. The
figures of the released layouts are in run record ``release_1_1``.

Not checked here
----------------

The benches, coverage, mutants, gate-level runs, power and the project's
own checks other than flat timing were not run on these layouts; the whole
run of ``release_1_1`` ran them.
