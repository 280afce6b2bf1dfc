{
  "top": "hfe",
  "files": [
    "rtl/hfe_clock_mux.sv",
    "rtl/hfe_clock_gate.sv",
    "rtl/hfe_reset_sync.sv",
    "rtl/hfe_sync.sv",
    "rtl/hfe_table_ram.sv",
    "rtl/hfe_snapshot_ram.sv",
    "rtl/hfe_adc_fifo.sv",
    "rtl/hfe_nco.sv",
    "rtl/hfe_mixer.sv",
    "rtl/hfe_halfband.sv",
    "rtl/hfe_image_canceller.sv",
    "rtl/hfe_freq_detector.sv",
    "rtl/hfe_loop_filter.sv",
    "rtl/hfe_snapshot.sv",
    "rtl/hfe_axi_slave.sv",
    "rtl/hfe_regs.sv",
    "rtl/hfe_cfg_bridge.sv",
    "rtl/hfe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_adc", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "clk_cfg", "period_ns": 1.882, "target_ns": 1.882},
    {"port": "clk_scan", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_adc_n", "active": "low", "sync": false},
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "hfe_tb",
    "files": ["tb/hfe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stepped_if +level=low",
      "+test=stepped_if +level=high +adc_phase=0.81",
      "+test=tables",
      "+test=snapshot +adc_phase=0.12",
      "+test=axi",
      "+test=fifo_start",
      "+test=fifo_fault +adc_phase=0.55",
      "+test=reset_adc +adc_phase=0.93",
      "+test=reset_core",
      "+test=reset_cfg +adc_phase=0.64",
      "+test=directed +adc_phase=0.29"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hfe_model.py",
  "macros": ["fakeram7_256x32", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_output_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": [
    "Ultra High Speed Digital Down Converter Design for Virtex-6 FPGAs",
    "Optimized CIC Filter for Software Radio Receiver"
  ]}
}
