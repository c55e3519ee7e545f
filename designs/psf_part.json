{
  "top": "psf_part",
  "files": [
    "rtl/psf_pkg.sv",
    "rtl/psf_sram_512x64.sv",
    "rtl/psf_sram_256x32.sv",
    "rtl/psf_clock_gate.sv",
    "rtl/psf_sync.sv",
    "rtl/psf_reset_sync.sv",
    "rtl/psf_win_in.sv",
    "rtl/psf_win_loader.sv",
    "rtl/psf_fit_lane.sv",
    "rtl/psf_fit_select.sv",
    "rtl/psf_fit_energy.sv",
    "rtl/psf_fit_engine.sv",
    "rtl/psf_tpl_port.sv",
    "rtl/psf_walk.sv",
    "rtl/psf_out_fifo.sv",
    "rtl/psf_ring_node.sv",
    "rtl/psf_cfg.sv",
    "rtl/psf_march.sv",
    "rtl/psf_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.8125,
      "target_ns": 7.8125
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psf_tb",
    "files": [
      "rtl/psf_merger.sv",
      "rtl/psf_rbuf_fifo.sv",
      "rtl/psf_top_regs.sv",
      "rtl/psf_tap.sv",
      "rtl/psf_top.sv",
      "tb/psf_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=clean",
      "+test=workload",
      
      "+test=burst",
      "+test=results",
      "+test=reset",
      "+test=ring",
      "+test=tap",
      "+test=mbist",
      "+test=mbist_fault +mbist_fault=u_part2.u_tpl_b",
      "+test=mixed",
      "+test=unresolved"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/psf_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/psf_part_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
