{
  "top": "glazing_ddm_lr",
  "files": [
    "rtl/glz_sram_512x64.sv",
    "rtl/glz_clock_gate.sv",
    "rtl/glz_reset_sync.sv",
    "rtl/glz_bit_sync.sv",
    "rtl/glz_ingress.sv",
    "rtl/glz_chirp_store.sv",
    "rtl/glz_band_combiner.sv",
    "rtl/glz_output_packer.sv",
    "rtl/glz_leak_correlator.sv",
    "rtl/glz_residual_estimator.sv",
    "rtl/glz_regfile.sv",
    "rtl/glz_axi_slave.sv",
    "rtl/glazing_ddm.sv",
    "rtl/glazing_ddm_lr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.6667,
      "target_ns": 6.6667
    },
    {
      "port": "axi_aclk",
      "period_ns": 13.3334,
      "target_ns": 13.3334
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "glz_lr_tb",
    "files": [
      "tb/lr/glz_lr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lr/estimator_vectors.hex",
      "tests/cases/lr/scene_pmin_fft.hex",
      "tests/cases/lr/scene_pmin_cube.hex",
      "tests/cases/lr/scene_pmin_rx1_expect.hex",
      "tests/cases/lr/scene_pmin_rx2_expect.hex",
      "tests/cases/lr/scene_a_fft.hex",
      "tests/cases/lr/scene_a_cube.hex",
      "tests/cases/lr/scene_a_rx1_expect.hex",
      "tests/cases/lr/scene_a_rx2_expect.hex",
      "tests/cases/lr/scene_b_fft.hex",
      "tests/cases/lr/scene_b_cube.hex",
      "tests/cases/lr/scene_b_rx1_expect.hex",
      "tests/cases/lr/scene_b_rx2_expect.hex",
      "tests/cases/lr/scene_c_fft.hex",
      "tests/cases/lr/scene_c_cube.hex",
      "tests/cases/lr/scene_c_rx1_expect.hex",
      "tests/cases/lr/scene_c_rx2_expect.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=resets",
      "+test=axi",
      "+test=estimator",
      "+test=markers",
      "+test=enable",
      "+test=config",
      "+test=loop",
      "+test=bands",
      "+test=vectors",
      "+test=sequencer"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/glz_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/glazing_ddm_lr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_group_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Kwon and Draper, Floating-Point Division and Square Root Implementation using a Taylor-Series Expansion Algorithm with Reduced Look-up Tables, Section III.A"
    ]
  }
}