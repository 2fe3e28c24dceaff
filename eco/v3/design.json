{
  "top": "gaida_dnc",
  "files": [
    "build/v3/src/rtl/dnc_pkg.sv",
    "build/v3/src/rtl/cg_reg.sv",
    "build/v3/src/rtl/sync_2ff.sv",
    "build/v3/src/rtl/sram_dir_way.sv",
    "build/v3/src/rtl/sram_ucode.sv",
    "build/v3/src/rtl/sram_jump.sv",
    "build/v3/src/rtl/sram_lbuf.sv",
    "build/v3/src/rtl/secded_pkg.sv",
    "build/v3/src/rtl/secded_enc.sv",
    "build/v3/src/rtl/secded_dec.sv",
    "build/v3/src/rtl/rst_tree.sv",
    "build/v3/src/rtl/mesh_rx.sv",
    "build/v3/src/rtl/mesh_tx.sv",
    "build/v3/src/rtl/dispatch.sv",
    "build/v3/src/rtl/issue_field.sv",
    "build/v3/src/rtl/issue_decode.sv",
    "build/v3/src/rtl/issue_slot.sv",
    "build/v3/src/rtl/issue_branch.sv",
    "build/v3/src/rtl/issue.sv",
    "build/v3/src/rtl/context_file.sv",
    "build/v3/src/rtl/send.sv",
    "build/v3/src/rtl/dir_xbar.sv",
    "build/v3/src/rtl/dir_bank.sv",
    "build/v3/src/rtl/line_buffer.sv",
    "build/v3/src/rtl/mc_if.sv",
    "build/v3/src/rtl/ahb_slave.sv",
    "build/v3/src/rtl/cfg_bridge.sv",
    "build/v3/src/rtl/cfg_regs.sv",
    "build/v3/src/rtl/gaida_dnc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gaida_dnc_tb",
    "files": [
      "build/v3/src/tb/gaida_dnc_tb_pkg.sv",
      "build/v3/src/tb/gaida_dnc_tb.sv"
    ],
    "inc": [],
    "data": [
      "microcode",
      "build/v3/src/tests/cases"
    ],
    "defines": {
      "CASE_DIR": "\"build/v3/src/tests/cases\""
    },
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload +mem_latency=80",
      "+test=directed",
      "+test=stress",
      "+test=reset_core",
      "+test=fabric"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/v3/src/model/ref_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/gaida_dnc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_request_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Practical NoC Design for Parallel DES Computation"
    ]
  }
}
