{
  "top": "pumori_sde",
  "files": [
    "rtl/sde_pkg.sv",
    "rtl/sde_apb_regs.sv",
    "rtl/sde_clock_gate.sv",
    "rtl/sde_config_rx.sv",
    "rtl/sde_dense.sv",
    "rtl/sde_dense_argmin.sv",
    "rtl/sde_dense_inlet.sv",
    "rtl/sde_dense_lane.sv",
    "rtl/sde_dense_support.sv",
    "rtl/sde_dense_walker.sv",
    "rtl/sde_dense_window.sv",
    "rtl/sde_descriptor_pipe.sv",
    "rtl/sde_front.sv",
    "rtl/sde_line_buffer.sv",
    "rtl/sde_plane_divide.sv",
    "rtl/sde_plane_slope.sv",
    "rtl/sde_prior.sv",
    "rtl/sde_reset_sync.sv",
    "rtl/sde_row_sequencer.sv",
    "rtl/sde_sram_256x128.sv",
    "rtl/sde_sram_256x256.sv",
    "rtl/sde_sram_256x32.sv",
    "rtl/sde_sram_64x256.sv",
    "rtl/sde_stream_in.sv",
    "rtl/sde_stream_out.sv",
    "rtl/sde_support.sv",
    "rtl/sde_support_extension.sv",
    "rtl/sde_support_queue.sv",
    "rtl/sde_sync.sv",
    "rtl/sde_triangulation.sv",
    "rtl/pumori_sde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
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
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pumori_sde_tb",
    "files": [
      "model/sde_model_pkg.sv",
      "tb/sde_bench_pkg.sv",
      "tb/pumori_sde_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=config",
      "+test=scenes",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=dense_rate"
    ]
  },
  "spec": "doc/function.rst",
  "model": "model/sde_model_pkg.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pumori_sde_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
