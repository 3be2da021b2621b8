Flat timing of both levels
==========================

Sign-off times the top with the partition's Liberty view, so it never sees
the paths inside ``trg_channel`` against the top's clock tree. This run
added ``make flat-timing``, which links the top's final netlist with the
partition's, reads the top's SPEF and the partition's SPEF once for each of
``u_channel0`` to ``u_channel3``, and times ``func`` and ``shift`` at ss and
ff, one session for each mode and corner. The derates are those of sign-off
(5% early and late on cells and nets, 10% on the SRAM's cells), and the
uncertainty comes from the constraints.

The figures below are development figures of the last routed layouts. A new
layout of both levels was being built during this run and will replace them.

Run
---

The sign-off command has not yet written parasitics for the new layout under
``build/signoff``, so the run pointed the target at the parasitics of the
last sign-off runs of both levels:

::

    make flat-timing NUM_CORES=3 \
        FLAT_TOP_NETLIST=$PWD/build/signoff_snowpack_trg_try3/layout/final.v \
        FLAT_PARTITION_NETLIST=$PWD/build/signoff_trg_channel_try2/layout/final.v \
        FLAT_TOP_PARASITICS=$PWD/build/signoff_snowpack_trg_try3/parasitics \
        FLAT_PARTITION_PARASITICS=$PWD/build/signoff_trg_channel_try2/parasitics

The netlists are the ones that the sign-off command exported from the layouts
that it extracted, the routed top of run record
``snowpack_trg_03_route_signoff`` and the routed partition of run record
``trg_channel_05_route_signoff``. They match their SPEF files exactly. The
top's ``build/snowpack_trg/final/snowpack_trg.v`` is the same layout without
its antenna diodes. It gave the same slack to the picosecond in ``func`` at
ss, with 932 warnings from the SPEF reader, 803 of them on the missing diodes.
The partition's ``build/trg_channel/final/trg_channel.v`` was replaced by the
new layout (a 582.08 x 291.04 um die) while this run went on, so it no longer
matches the partition's SPEF. The four sessions took 10 s together on 3
threads, and the logs are in ``build/flat_timing``.

Slack
-----

Every mode and corner passed. Setup includes recovery and hold includes
removal, and no check had a negative slack, so every TNS is 0.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Worst setup path
     - Hold (ns)
     - Worst hold path
   * - ``func``
     - ss
     - +0.270
     - ``u_record_fifo.complete_pointer[1]`` to
       ``u_sample_control.active``
     - +0.471 (estimate)
     - ``banks[5].u_bank.write_row_held[3]`` to its SRAM's ``addr0[3]``
   * - ``func``
     - ff
     - +4.326 (estimate)
     - ``banks[6]`` SRAM to ``banks[6].u_bank.read_data[10]``
     - +0.125
     - ``smp1_data[40]`` to ``u_channel1/input_samples[40]``
   * - ``shift``
     - ss
     - +8.591
     - ``u_register_file.widths_setting[55]`` to
       ``u_sample_control.cfg_data[23]`` (crossing bound)
     - +0.471 (estimate)
     - as in ``func``
   * - ``shift``
     - ff
     - +11.391
     - as at ss
     - +0.125
     - as in ``func``

The SRAM has a typical view only, so every path that starts or ends at an
SRAM is an estimate. The script reports them apart:

.. list-table::
   :header-rows: 1

   * - SRAM paths in ``func`` (ns)
     - ss
     - ff
   * - Setup into the SRAMs
     - +7.470
     - +10.435
   * - Hold into the SRAMs
     - +0.471
     - +0.160
   * - Setup out of the SRAMs
     - +2.301
     - +4.326
   * - Hold out of the SRAMs
     - +6.544
     - +6.557

The hold figures can be set beside the hierarchical ones of the same layouts.
The top's sign-off run gave +0.471 ns at ss (the same SRAM path) and
+0.134 ns at ff, and the partition's gave +0.099 ns at ff against its own
budgets. Flat, the worst hold at ff is +0.125 ns, on a sample input into a
partition's input register. The top's setup at sign-off is not comparable,
because that run still carried 10 ns on the scan ports in ``func``, where the
constraints now give 2 ns.

Clock arrival
-------------

Each arrival is midway between early and late, as the budgets count it. The
tree is the same in both modes, so the table gives ``func``. Top registers on
port paths lie up to 0.402 ns after the mean at ss, within the 0.5 ns that
sign-off allows a design with macros.

.. list-table::
   :header-rows: 1

   * - ``clk_sample`` sinks
     - Count
     - ss mean (ns)
     - ss range (ns)
     - ff mean (ns)
     - ff range (ns)
   * - Top registers
     - 5,867
     - 4.156
     - 3.645 to 4.693
     - 1.470
     - 1.283 to 1.638
   * - ``u_channel0`` and ``u_channel1`` registers
     - 1,951 each
     - 3.923
     - 3.714 to 4.147
     - 1.418
     - 1.328 to 1.501
   * - ``u_channel2`` and ``u_channel3`` registers
     - 1,951 each
     - 4.029
     - 3.814 to 4.258
     - 1.434
     - 1.342 to 1.517
   * - SRAM ``clk0`` and ``clk1`` pins
     - 16
     - 4.067
     - 3.681 to 4.506
     - 1.441
     - 1.300 to 1.565

The top's tree reaches the partitions' clock pins at 2.485 and 2.586 ns at ss
(0.896 and 0.911 ns at ff), and the partition adds 1.437 to 1.442 ns inside
(0.522 ns at ff), the 1.443 ns that its own sign-off measured. The balance
against the partitions' insertion delay therefore holds to within 0.13 to
0.23 ns at ss. The partitions' registers are clocked that much before the
top's, and the SRAMs' pins spread over 0.42 ns around the top's mean.
``clk_reg`` reaches only top registers (519, 1.042 to 1.177 ns at ss).

Across the partition boundary the skew of the worst paths at ss is:

.. list-table::
   :header-rows: 1

   * - Path in ``func`` at ss
     - Slack (ns)
     - Launch (ns)
     - Capture (ns)
     - Skew (ns)
   * - Setup into a partition (``smp0_valid``)
     - +4.527
     - 4.255
     - 3.730
     - -0.525
   * - Hold into a partition (``smp3_data[29]``)
     - +0.564
     - 3.850
     - 4.231
     - +0.381
   * - Setup out of a partition (``evt_mask[10]`` to the sequencer)
     - +7.264
     - 4.112
     - 4.013
     - -0.099
   * - Hold out of a partition (``rec_data[123]`` to the write crossbar)
     - +0.945
     - 3.730
     - 4.460
     - +0.730

The launch of an input path is the arrival at the pin that its budget
counts from.

Constraints
-----------

The constraints were read unchanged, and three points came up.

* In ``shift`` the bound on the partitions' reset inputs names
  ``u_channel*/rst_sample_n``. Flat, these are module pins, and the
  ``set_max_delay`` and ``set_false_path -hold`` on them select no path (eight
  warnings in each ``shift`` log). The paths stay bounded, because the
  bound from the ``rst_sample_n`` port (25 ns, no hold check) covers them
  end to end.
* The constraints take their mode from ``::sdc_mode``, then from
  ``SIGNOFF_MODE``, then from ``SDC_MODE``. Make exports ``SDC_MODE=flow``
  from the level's settings, so a session that reads ``func.sdc`` from make
  without setting ``::sdc_mode`` is timed in ``flow``. The script sets it and
  checks the mode that the constraints picked.
* The port budgets count from the register nearest the mean clock arrival.
  Flat, that mean takes in the partitions' registers and falls 0.103 ns
  before the top's own mean at ss (0.025 ns at ff), so the top's port paths
  are timed against an earlier reference than at sign-off.

Failure on bad inputs
---------------------

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``func.sdc`` copied with ``clk_sample`` at 11.5 ns
     - setup -0.730 ns, TNS -32.380 ns at ss, ``FAIL``
   * - Partition parasitics folder without the SPEF
     - ``FAIL, missing file .../ss_100C_1v60.spef``
   * - Partition netlist of the new layout with the old SPEF
     - 744 loaded nets without parasitics, 6,516 partly annotated,
       16,722 loads not joined to their drivers, setup -7.963 ns, ``FAIL``
   * - The target's defaults, before the sign-off command has written
       parasitics under ``build/signoff``
     - ``FAIL, missing file`` in all four sessions

Not checked
-----------

The typical corner was not timed. Each level's SPEF comes from its own
extraction, so coupling between the top's wires and the partitions' wires at
the boundary is not counted. The SRAM paths rest on a typical view scaled by
10%. With the final netlists the antenna diodes are missing (the script
counts the reader's warnings on them), so their pin loads are left out.
