{
  "top": "calypso",
  "files": [
    "rtl/calypso_pkg.sv",
    "rtl/bank_group.sv",
    "rtl/buf_arbiter.sv",
    "rtl/byte_aligner.sv",
    "rtl/calypso.sv",
    "rtl/cell_buffer.sv",
    "rtl/cell_fetch.sv",
    "rtl/channel.sv",
    "rtl/clock_gate.sv",
    "rtl/crc8.sv",
    "rtl/env_formatter.sv",
    "rtl/env_scheduler.sv",
    "rtl/grant_exec.sv",
    "rtl/grant_table.sv",
    "rtl/ingress.sv",
    "rtl/link_manager.sv",
    "rtl/metal_revision.sv",
    "rtl/passthrough.sv",
    "rtl/pcs_out.sv",
    "rtl/read_bus.sv",
    "rtl/reg_file.sv",
    "rtl/report_gen.sv",
    "rtl/reset_tree.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x28.sv",
    "rtl/staging.sv",
    "rtl/write_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb",
    "files": [
      "tb/calypso_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=ingress",
      "+test=grants",
      "+test=envelopes",
      "+test=queues",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+5",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=7",
      "+test=random +seed=52"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/calypso_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
