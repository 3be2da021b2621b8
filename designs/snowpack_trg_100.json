{
  "top": "snowpack_trg_100",
  "files": [
    "rtl/common/bank_ram.v",
    "rtl/common/clock_gate.v",
    "rtl/common/sync_cell.v",
    "rtl/channel/channel_config.v",
    "rtl/channel/decimator.v",
    "rtl/channel/divider_step.v",
    "rtl/channel/event_prefix.v",
    "rtl/channel/event_reduce.v",
    "rtl/channel/highest_lane.v",
    "rtl/channel/interpolator.v",
    "rtl/channel/pulse_width.v",
    "rtl/channel/qualifier.v",
    "rtl/channel/reset_retime.v",
    "rtl/channel/sample_delay.v",
    "rtl_100/channel/carried_state.v",
    "rtl_100/channel/lane_events.v",
    "rtl_100/channel/level_compare.v",
    "rtl_100/channel/trg_channel_100.v",
    "rtl/top/metal_revision.v",
    "rtl/top/read_port.v",
    "rtl/top/record_entry.v",
    "rtl/top/record_fifo.v",
    "rtl/top/record_writer.v",
    "rtl/top/sample_control.v",
    "rtl/top/trigger_output.v",
    "rtl/top/write_crossbar.v",
    "rtl_100/top/register_file.v",
    "rtl_100/top/sequencer.v",
    "rtl_100/top/snowpack_trg_100.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "snowpack_trg_tb",
    "files": [
      "build/grade_src/100/tb/snowpack_trg_tb.sv"
    ],
    "inc": [
      "build/grade_src/100/tb"
    ],
    "data": [
      "build/grade_src/100/tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload +period_ns=10",
      "+test=idle +period_ns=10",
      "+test=maps +period_ns=10",
      "+test=overflow +period_ns=10",
      "+test=pops +reg_drift_ps=37 +reg_phase_ps=7300 +period_ns=10",
      "+test=control +reg_phase_ps=11900 +period_ns=10",
      "+test=sequencer +period_ns=10",
      "+test=crossings +reg_phase_ps=500 +period_ns=10",
      "+test=qualifiers +reg_phase_ps=4700 +period_ns=10",
      "+test=thresholds +reg_phase_ps=2300 +period_ns=10",
      "+test=lanes +reg_phase_ps=9100 +period_ns=10",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7 +period_ns=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade_src/100/model/snowpack_trg.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "trg_channel_100"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/snowpack_trg_100/config.mk",
    "sdc": [
      "flow/snowpack_trg_100/func.sdc"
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
