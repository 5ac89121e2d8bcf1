{
  "top": "eamt_slice",
  "files": [
    "rtl/eamt_pkg.sv",
    "rtl/eamt_clock_gate.sv",
    "rtl/eamt_domain_match.sv",
    "rtl/eamt_hairpin.sv",
    "rtl/eamt_key_stage.sv",
    "rtl/eamt_node_count.sv",
    "rtl/eamt_node_step.sv",
    "rtl/eamt_recombine.sv",
    "rtl/eamt_record_read.sv",
    "rtl/eamt_result_read.sv",
    "rtl/eamt_root_step.sv",
    "rtl/eamt_slice.sv",
    "rtl/eamt_sram_256x128.sv",
    "rtl/eamt_sram_256x32.sv",
    "rtl/eamt_sram_256x64.sv",
    "rtl/eamt_table_writer.sv",
    "rtl/eamt_trie_level.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "eamt_top_tb",
    "files": [
      "rtl/eamt_top.sv",
      "rtl/eamt_apb_regs.sv",
      "rtl/eamt_bridge_apb.sv",
      "rtl/eamt_bridge_core.sv",
      "rtl/eamt_staging.sv",
      "rtl/eamt_broadcast.sv",
      "rtl/eamt_counters.sv",
      "rtl/eamt_sync.sv",
      "rtl/eamt_reset_sync.sv",
      "tb/eamt_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=full_table",
      "+test=three_batches",
      "+test=overlap",
      "+test=hairpin_commit",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb_rules",
      "+test=test_mode",
      "+test=reset_reload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/eamt_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eamt_slice/config.mk",
    "sdc": [
      "constraints/eamt_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and Verification of a Tree Search Engine for a Network Processor (Zhejiang University master's thesis)",
      "Implementation of Virtual Router Forwarding Table Lookup Based on Set Partitioning"
    ]
  }
}
