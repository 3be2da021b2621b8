Partition: outline from the routed area, output drivers, configuration gate
===========================================================================

This run took ``trg_channel`` to GDS again with three changes: an outline
derived from the routed area of the previous run, output drivers sized for
the top's wires, and a clock gate on the configuration registers. Its views
feed the top's run ``snowpack_trg_05``.

Run
---

::

    make final-trg_channel abstract-trg_channel NUM_CORES=8
    signoff run signoff/trg_channel.toml --only timing,layout,logic -j 4 --out build/so_ch_b

Synthesis to GDS and the three timing views took under a minute on 8
threads.

Outline
-------

The previous outline (505.92 x 252.96 um) held the synthesized cells at 52%,
and the routed partition filled 68.3% of its core with 84,252 um2 of standard
cells. The outline is now derived from that routed area. The core is
84,252 / 0.52 = 162,000 um2 at 2:1, snapped to 105 rows of 1,248 sites
(574.08 x 285.60 um), in a die of 582.08 x 291.04 um. The routed cells fill
52.1% of it.

Output drivers
--------------

The top's sign-off had failed its electrical check on 27 partition output
pins, worst ``u_channel1/rec_data[12]`` at 0.637 ns against 0.5 ns:

::

    u_channel1/rec_data[12]                 0.500000    0.636882   -0.136882 (VIOLATED)
    u_channel2/rec_data[12]                 0.500000    0.616840   -0.116840 (VIOLATED)

The partition's constraints gave its outputs 10 fF and the kit's 1.5 ns slew
limit, so the flow left ``buf_1`` and ``clkbuf_1`` on them. The longest net
that a partition output drives at the top was read from the top's extracted
parasitics at 42 fF (``scan_out[1]``, to the south edge), and most are under
17 fF. The outputs now load 40 fF with a 0.4 ns slew limit. The flow then
sized the drivers to 105 ``clkbuf_4``, 34 ``buf_4``, 12 ``clkbuf_8`` and a few
larger cells, and the top's electrical check passes (``snowpack_trg_05``).

Configuration gate
------------------

The idle-ratio check (``checks_02``) found the four partitions' configuration
registers clocked in every cycle while disarmed, 1.7 mW of the 14.7 mW idle
figure. They now have a clock gate that is open in a write and in the clock
after it, when the derived thresholds follow. The RTL change is in commit
``5e2616c``, and the bench passes every run.

Results
-------

Sign-off's figures, in ns.

.. list-table::
   :header-rows: 1

   * - Quantity
     - ``trg_channel_05``
     - This run
   * - Die
     - 505.92 x 252.96 um
     - 582.08 x 291.04 um
   * - Utilization of the core
     - 68.3%
     - 52.1%
   * - Placed cells, cell area
     - 6,454
     - 6,536, 82,605 um2
   * - Global-route overflow (tracks)
     - 0
     - 1
   * - Router violations
     - 0
     - 0
   * - Setup at ss, func
     - +0.656
     - +0.653
   * - Hold at ff, func
     - +0.099
     - +0.079
   * - Setup at ss, shift
     - +15.3
     - +15.08
   * - Clock insertion delay at ss, skew
     - 
     - 1.997, 0.062
   * - Static drop
     - 0.01%
     - 0.006%

The groups timing, layout and logic pass (19 checks, among them antenna,
electrical, slack, crossings, equiv, grid and ir). DRC, LVS, the function group
and the levels check were not part of this run. The one track of global-route
overflow left no violation after detailed routing.
