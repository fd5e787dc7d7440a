{
  "top": "join_engine",
  "files": [
    "rtl/common/join_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/isolation_and.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_directory.sv",
    "rtl/common/sram_store.sv",
    "rtl/common/sync_level.sv",
    "rtl/partition/join_partition.sv",
    "rtl/partition/partition_bist.sv",
    "rtl/partition/partition_bist_check.sv",
    "rtl/partition/partition_control.sv",
    "rtl/partition/partition_directory.sv",
    "rtl/partition/partition_ingress.sv",
    "rtl/partition/partition_probe_queue.sv",
    "rtl/partition/partition_results.sv",
    "rtl/partition/partition_store_pair.sv",
    "rtl/partition/partition_walker.sv",
    "rtl/spine/command_crossing.sv",
    "rtl/spine/crc32c_unit.sv",
    "rtl/spine/dispatch.sv",
    "rtl/spine/egress.sv",
    "rtl/spine/engine_control.sv",
    "rtl/spine/event_counter.sv",
    "rtl/spine/hash_pipeline.sv",
    "rtl/spine/idle_monitor.sv",
    "rtl/spine/ingress_buffer.sv",
    "rtl/spine/join_engine.sv",
    "rtl/spine/lane_buffer.sv",
    "rtl/spine/power_sequencer.sv",
    "rtl/spine/register_file.sv",
    "rtl/spine/reset_bridge.sv",
    "rtl/spine/result_buffer.sv",
    "rtl/spine/result_merge.sv",
    "rtl/spine/station.sv",
    "rtl/spine/statistics_counters.sv",
    "rtl/spine/status_crossing.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "join_engine_tb",
    "files": [
      "tb/join_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=overflow",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=power",
      "+test=fault",
      "+test=commands",
      "+test=resets",
      "+test=registers",
      "+test=bist_fault +directory_fault_until_ns=6000 +store_fault_from_ns=6000 +store_fault_until_ns=10000",
      "+test=walks"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/join_model.py",
  "macros": [
    "join_partition",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/engine/config.mk",
    "sdc": [
      "flow/sdc/join_engine.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tuples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}