Own checks on the final layouts
===============================

The project's own checks ran on the final layouts of commit ``4fc2054``,
after the whole sign-off runs of ``signoff_01_whole_runs``, whose extracted
parasitics they read:

.. code-block:: sh

   make scan-shift four-state flat-timing idle-ratio read-latency
   make floorplan-check-trg_channel floorplan-check-snowpack_trg
   make handoff

Four-state simulation of the netlists
-------------------------------------

The four-state check had run on the RTL alone. It now also runs on the final
netlists of both levels (``tools/four_state.sh --netlist``). Its first run, on
the layouts of ``b81ba24``, failed in both modes:

.. code-block:: text

   four_state: func: FOUR_STATE unknown at 200000: trig_valid 0 rd_req_ready 0 rd_rsp_valid 0 scan_out 0xx00000000
   four_state: test_mode: ERROR: tests/four_state/four_state_tb.sv:185: FOUR_STATE FAIL: 449 unknown checks

The scan stitch had ended the top's chains 8 and 9 on
``u_write_crossbar.capture[3].word[40]`` and
``u_record_fifo.entries[19].u_entry.clock_time_held[27]``, data registers
with no reset, so those two scan outputs stayed unknown after reset until a
shift or a load reached them. The stitch now moves the last flop that has a
reset, and is no synchronizer stage, to the end of each chain. Chains 8 and
9 end on ``u_record_writer.record_valid[1]`` and
``u_sample_control.clock_time[29]``. The partition's chains already ended on
registers with a reset, and its layout did not change. On the final netlists
the check passes in ``func`` and in ``test_mode``, and it passes on the RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, both routed netlists
     - PASS. 1,952 partition registers and 6,461 top registers on their
       chains, every one in the netlist
   * - Four-state, RTL and final netlists
     - PASS in ``func`` and ``test_mode``
   * - Flat timing, func, ss
     - setup +1.238 ns, hold +0.493 ns
   * - Flat timing, func, ff
     - setup +4.535 ns, hold +0.113 ns
   * - Flat timing, shift, ss and ff
     - setup +9.005 and +11.532 ns, hold +0.493 and +0.113 ns
   * - Idle ratio, tt
     - 11.59% (8.443 of 72.857 mW of standard-cell power), limit 15%
   * - Read latency, final netlists
     - 5 clocks, limit 6
   * - Floorplan and scan targets, both levels
     - PASS, and each check caught its planted fault
   * - Hand-off views
     - written for both levels, with the SPEF of the whole runs

Every TNS in the flat run is 0. The idle ratio was 11.24% on the layouts of
``b81ba24`` and rose to 11.59% with the new chain ends and clock-input diodes.
The idle ratio leaves out glitch power, and figures on SRAM paths are
estimates.
