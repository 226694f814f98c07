{
  "top": "vdsp_tile",
  "files": [
    "rtl/vdsp_pkg.sv",
    "rtl/clock/vdsp_clock_control.sv",
    "rtl/clock/vdsp_clock_gate.sv",
    "rtl/clock/vdsp_sync2.sv",
    "rtl/ctrl/vdsp_bundle_buffer.sv",
    "rtl/ctrl/vdsp_config.sv",
    "rtl/ctrl/vdsp_issue.sv",
    "rtl/ctrl/vdsp_register_file.sv",
    "rtl/ctrl/vdsp_result_buffer.sv",
    "rtl/ctrl/vdsp_sample_buffer.sv",
    "rtl/ctrl/vdsp_scalar.sv",
    "rtl/fabric/vdsp_ahb_slave.sv",
    "rtl/lane/vdsp_booth_encoder.sv",
    "rtl/lane/vdsp_booth_rows.sv",
    "rtl/lane/vdsp_carry_save_adder.sv",
    "rtl/lane/vdsp_complex_multiplier.sv",
    "rtl/lane/vdsp_compressor_tree.sv",
    "rtl/lane/vdsp_gated_register.sv",
    "rtl/lane/vdsp_lane.sv",
    "rtl/lane/vdsp_lanes.sv",
    "rtl/lane/vdsp_readout.sv",
    "rtl/lane/vdsp_round_saturate.sv",
    "rtl/mem/vdsp_address_generator.sv",
    "rtl/mem/vdsp_load_path.sv",
    "rtl/mem/vdsp_load_slice.sv",
    "rtl/mem/vdsp_memory.sv",
    "rtl/mem/vdsp_sram.sv",
    "rtl/vdsp_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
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
    "top": "vdsp_tile_tb",
    "files": [
      "tests/tb/vdsp_tb_pkg.sv",
      "tests/tb/vdsp_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=kernels",
      "+test=perturbed +seed=7",
      "+test=stalls +seed=3",
      "+test=conflicts",
      "+test=registers +seed=5",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=crossing +seed=4",
      "+test=crossing +seed=9 +fab_phase_ns=1.913"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vdsp_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_mac_cycles_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
