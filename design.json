{
  "top": "dfs",
  "files": [
    "rtl/dfs_taps_pkg.sv",
    "rtl/dfs_reset_sync.sv",
    "rtl/dfs_clock_gate.sv",
    "rtl/dfs_history_ram.sv",
    "rtl/dfs_context_ram.sv",
    "rtl/dfs_record_ram.sv",
    "rtl/dfs_slot_map.sv",
    "rtl/dfs_input.sv",
    "rtl/dfs_history.sv",
    "rtl/dfs_mac_lane.sv",
    "rtl/dfs_branch_sum.sv",
    "rtl/dfs_fft16.sv",
    "rtl/dfs_power.sv",
    "rtl/dfs_detector.sv",
    "rtl/dfs_merger.sv",
    "rtl/dfs_matcher.sv",
    "rtl/dfs_regs.sv",
    "rtl/dfs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "aclk",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dfs_tb",
    "files": [
      "tb/dfs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core,reset_fabric",
      "+test=level_step,buffer_join,record_moves,move_batches,pool_joins",
      "+test=subchannel_order,long_pulses,held_discard,held_discard_low,waiting_records",
      "+test=disable,enable_restart,restart_discard,disable_waiting,disable_backlog,disable_join",
      "+test=matcher,short_pulses",
      "+test=readback,context_wait",
      "+test=packing",
      "+test=overload,matcher_restart",
      "+test=registers",
      "+test=crowd,slot_order,ring_join,join_laps",
      "+test=pulse_merge"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dfs_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dfs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_msps",
    "claimed": 480
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Lin et al., Parallel FM Signal Demodulation System based on Software Radio Platform"
    ]
  }
}
