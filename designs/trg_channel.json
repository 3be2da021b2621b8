{
  "top": "trg_channel",
  "files": [
    "rtl/common/bank_ram.v",
    "rtl/common/clock_gate.v",
    "rtl/common/sync_cell.v",
    "rtl/channel/carried_state.v",
    "rtl/channel/channel_config.v",
    "rtl/channel/decimator.v",
    "rtl/channel/divider_step.v",
    "rtl/channel/event_prefix.v",
    "rtl/channel/event_reduce.v",
    "rtl/channel/highest_lane.v",
    "rtl/channel/interpolator.v",
    "rtl/channel/level_compare.v",
    "rtl/channel/pulse_width.v",
    "rtl/channel/qualifier.v",
    "rtl/channel/reset_retime.v",
    "rtl/channel/sample_delay.v",
    "rtl/channel/trg_channel.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "snowpack_trg_tb",
    "files": [
      "rtl/top/metal_revision.v",
      "rtl/top/read_port.v",
      "rtl/top/record_entry.v",
      "rtl/top/record_fifo.v",
      "rtl/top/record_writer.v",
      "rtl/top/register_file.v",
      "rtl/top/sample_control.v",
      "rtl/top/sequencer.v",
      "rtl/top/snowpack_trg.v",
      "rtl/top/trigger_output.v",
      "rtl/top/write_crossbar.v",
      "build/grade_src/80/tb/snowpack_trg_tb.sv"
    ],
    "inc": [
      "build/grade_src/80/tb"
    ],
    "data": [
      "build/grade_src/80/tests/cases"
    ],
    "seconds": 20,
    "instance": "dut.u_channel0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=maps",
      "+test=overflow",
      "+test=pops +reg_drift_ps=37 +reg_phase_ps=7300",
      "+test=control +reg_phase_ps=11900",
      "+test=sequencer",
      "+test=crossings +reg_phase_ps=500",
      "+test=qualifiers +reg_phase_ps=4700",
      "+test=thresholds +reg_phase_ps=2300",
      "+test=lanes +reg_phase_ps=9100",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/snowpack_trg.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/trg_channel/config.mk",
    "sdc": [
      "flow/trg_channel/func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
