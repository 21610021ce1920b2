{
  "top": "kepel_chk",
  "files": [
    "rtl/eng_gear_pkg.sv",
    "rtl/eng_pkg.sv",
    "rtl/chk_sync.sv",
    "rtl/chk_sync_rst.sv",
    "rtl/chk_pipe_reg.sv",
    "rtl/chk_fifo_ram.sv",
    "rtl/chk_emit_ram.sv",
    "rtl/chk_pll.sv",
    "rtl/chk_clkrst.sv",
    "rtl/chk_regs.sv",
    "rtl/chk_ingress.sv",
    "rtl/chk_dispatch.sv",
    "rtl/chk_commit_fifo.sv",
    "rtl/chk_commit_list.sv",
    "rtl/chk_commit_step.sv",
    "rtl/chk_commit.sv",
    "rtl/chk_emit.sv",
    "rtl/chk_out_stage.sv",
    "rtl/chk_egress.sv",
    "rtl/eng_buf_ram.sv",
    "rtl/eng_buffer.sv",
    "rtl/eng_hash.sv",
    "rtl/eng_match.sv",
    "rtl/eng_cut.sv",
    "rtl/eng_list.sv",
    "rtl/eng_ctrl.sv",
    "rtl/chk_engine.sv",
    "rtl/kepel_chk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "fab_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kepel_chk_tb",
    "files": [
      "tb/kepel_chk_tb_pkg.sv",
      "tb/kepel_chk_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=small_objects",
      "+test=fixed_16448",
      "+test=fixed_18000",
      "+test=periodic",
      "+test=refusal",
      "+test=resets",
      "+test=registers",
      "+test=backpressure",
      "+test=framing",
      "+test=deadlock",
      "+test=vectors"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/chunker.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram7_256x256",
    "fakeram_256x128",
    "chk_pll",
    "chk_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kepel_chk.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
