Bench: the control-logic survivors
==================================

The mutant checks of both levels pass their bars, but the survivors in the
control-logic draw (top 91, 102 and 107, partition 95, 104 and 111) had no
written reason. This record works each of them through the RTL and decides
whether any legal input can show it. The draw and its numbers are those of
the whole sign-off run of commit ``4d80295`` (run record
``signoff_02_clean_run``) and of the release trial on the same RTL; they are
drawn from the RTL alone, so bench changes do not move them.

.. code-block:: text

   note: survivor 91 (control): rtl/channel/channel_config.v:54: u_channel2.u_config.write stuck at 1
         in 'write | settle', in the logic of u_channel2.u_config.u_config_gate.GATE
   note: survivor 102 (control): rtl/channel/carried_state.v:189: u_channel1.u_state.distance is never reset
   note: survivor 107 (control): rtl/channel/channel_config.v:89: 'write && cfg_addr == ADDRESS_WIDTHS'
         inverted as the condition of 'end else if (write && cfg_addr == ADDRESS_WIDTHS) begin', in the
         logic of u_channel3.u_config.w1
   note: survivor 95 (control): rtl/channel/channel_config.v:54: u_config.settle stuck at 0 in
         'write | settle', in the logic of u_config.u_config_gate.GATE
   note: survivor 104 (control): rtl/channel/channel_config.v:44: u_config.settle stuck at 0
   note: survivor 111 (control): rtl/channel/decimator.v:68: u_decimator.rec_wide is never reset

How the settings load
---------------------

A channel's settings are written only by the top's arm sequence
(``sample_control``). For each channel in turn it drives four steps: the
levels word (address 0), the qualifier word (address 1), the widths word
(address 2), and a fourth step with ``cfg_valid`` low in which
``cfg_addr`` is 3 and ``cfg_data`` still holds the widths word. After the
last channel the sequence waits four settle clocks with the load registers'
clock gated, so ``cfg_data`` keeps channel 3's widths word, and only then
raises ``run``. No register write reaches ``cfg_*`` directly. The
partition's bench is the top's, so these are the only inputs that the
partition's ports ever see.

Inside the channel the settings' clock gate opens for a write and the clock
after it (``settle``). The four derived thresholds and the interpolation
threshold load on every clock that the gate passes, from the fields as they
stand before that edge.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Reachable
     - Reason
   * - top 91
     - channel 2's settings gate held open
     - no
     - Every field register tests its own write condition, and the derived
       thresholds reload the same value from unchanged fields, so an open
       gate changes no register. Only power differs.
   * - top 102
     - channel 1's carried ``distance`` left out of reset
     - no
     - The first valid word after arm loads ``distance`` with the saturated
       value before any crossing can be reported, and that word's crossing
       masks are forced silent, so the value from before arm is never read.
   * - top 107
     - channel 3's widths loaded on every gated clock except a widths write
     - no
     - The gate is open in the levels and qualifier writes (``w1`` takes
       the wrong word), in the widths write (``w1`` keeps it) and in the
       settle clock after it, where ``cfg_data`` still holds the widths
       word, so ``w1`` ends with the right value four clocks before
       ``run`` rises. The sequence always ends a channel with its widths.
   * - partition 95 and 104
     - ``settle`` stuck at 0, so the gate opens only in the write clock
     - no
     - The derived thresholds then load only at the three write edges. At
       the widths write, the last of each channel, the levels and
       qualifier fields were written one and two clocks before, so the
       thresholds load their final values there. The settle clock matters
       only when a levels or qualifier write is the last, which the arm
       sequence never does.
   * - partition 111
     - ``rec_wide`` left out of reset
     - no
     - The top left ``rec_wide`` of every channel unconnected (the write
       side takes each channel's width from its own shadow copy of the
       decimation setting at arm), so no port of the top depended on it.
       The port and its register were removed in release 1.1, because they
       served no function, and the mutant left the draw with them.

No survivor of the control draw can be reached, so no test was added for
them, and the design was not changed for them. Since the removal of
``rec_wide`` (release 1.1), the partition's control draw catches 18 of 20,
and its survivors are 95 and 104 (run ``fn_ch_j5`` in run record
``bench_05_top_mutant_verdict``). Note that top 107 and partitions 95
and 104 depend on the order of the arm sequence: a later change that ends a
channel's load with another word would make them reachable, and the
``control`` run's re-arm with changed settings would then be the test to
extend.

The survivors over all modules keep their reasons in
``bench_01_mutants_coverage`` and ``bench_02_mutant_draw``.
