{
  "top": "gaida_dnc",
  "files": [
    "rtl/dnc_pkg.sv",
    "rtl/cg_reg.sv",
    "rtl/sync_2ff.sv",
    "rtl/sram_dir_way.sv",
    "rtl/sram_ucode.sv",
    "rtl/sram_jump.sv",
    "rtl/sram_lbuf.sv",
    "rtl/secded_pkg.sv",
    "rtl/secded_enc.sv",
    "rtl/secded_dec.sv",
    "rtl/rst_tree.sv",
    "rtl/mesh_rx.sv",
    "rtl/mesh_tx.sv",
    "rtl/dispatch.sv",
    "rtl/issue_field.sv",
    "rtl/issue_decode.sv",
    "rtl/issue_slot.sv",
    "rtl/issue_branch.sv",
    "rtl/issue.sv",
    "rtl/context_file.sv",
    "rtl/send.sv",
    "rtl/dir_xbar.sv",
    "rtl/dir_bank.sv",
    "rtl/line_buffer.sv",
    "rtl/mc_if.sv",
    "rtl/ahb_slave.sv",
    "rtl/cfg_bridge.sv",
    "rtl/cfg_regs.sv",
    "rtl/gaida_dnc.sv"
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
      "tb/gaida_dnc_tb_pkg.sv",
      "tb/gaida_dnc_tb.sv"
    ],
    "inc": [],
    "data": [
      "microcode",
      "tests/cases"
    ],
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
  "model": "model/ref_model.py",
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
