Scan shift and four-state simulation
====================================

This run wrote and ran the project's own scan shift simulation and four-state
simulation on the routed netlists of both levels and on the RTL. They check
finding R5 of the design review, section "First review" (no shifted value may
reset a register).

Scan shift
----------

``make scan-shift`` holds ``scan_en`` and ``test_mode`` at 1, pulses both
resets before each of three passes, and shifts 1010..., its complement, and a
marker with the chain's number through every chain. It measures each chain
from the first bit out and checks the chains' lengths against the netlist's
register count and the partition's chains against the top's.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Length
   * - ``trg_channel``
     - 0, 1
     - 976, 975 (all 1,951 registers)
   * - ``snowpack_trg``
     - 0 to 7, through the partitions
     - 976 and 975, as the partition's
   * - ``snowpack_trg``
     - 8, 9, 10
     - 2,934, 2,933, 519 (all 6,386 of the top's registers)

Every chain passed, and no pass lost a bit after the reset pulses. A copy of
the partition's netlist with one scan input tied to 0 failed with
``SCAN FAIL: 3 chain faults``, and a missing netlist failed too.

The simulator runs the kit's flip-flop models with blocking updates, so with
the models as shipped a register whose clock settled later took its
neighbour's new bit, and chains read up to 147 bits short. The script
therefore simulates a copy of the cell models, made under the build folder,
whose register outputs change 1 ns after the edge. The top's run then takes
about 22 minutes, so the check is not part of CI.

Four-state simulation
---------------------

``make four-state`` runs the top's RTL from unknown values, holds both resets
for their minimum length, streams samples for 400 clocks with the trigger
disarmed, reads ``ID`` and ``STATUS``, and fails on any unknown control
output (``trig_valid``, ``rd_req_ready``, ``rd_rsp_valid``, ``reg_ack``,
``scan_out``, and ``reg_rdata`` with its acknowledge). It runs with
``test_mode`` at 0 and at 1. Both passed, with ``ID`` 0x54524731 and
``STATUS`` 0. A copy of the register file without the reset of ``reg_ack``
failed in both, as did a missing file and a time limit of 10 ms.

The read port's data was not checked, since the banks start unknown, and
neither were resets longer than the minimum.
