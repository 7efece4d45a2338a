{
  "top": "lomond_pcp",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/root_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_control.sv",
    "rtl/capture.sv",
    "rtl/frame_fifo.sv",
    "rtl/ring_port.sv",
    "rtl/reg_file.sv",
    "rtl/sequencer.sv",
    "rtl/nco.sv",
    "rtl/tap_scheduler.sv",
    "rtl/mbist_collar.sv",
    "rtl/sram_64x64.sv",
    "rtl/sram_256x16.sv",
    "rtl/sram_512x64.sv",
    "rtl/ref_store.sv",
    "rtl/cic_integrator.sv",
    "rtl/cic_comb.sv",
    "rtl/cic_round.sv",
    "rtl/booth_term.sv",
    "rtl/ddc_pair.sv",
    "rtl/shift_saturate.sv",
    "rtl/mac_lane.sv",
    "rtl/pair_band.sv",
    "rtl/complex_multiplier.sv",
    "rtl/phase_estimator.sv",
    "rtl/stream_engine.sv",
    "rtl/output_port.sv",
    "rtl/mbist_engine.sv",
    "rtl/pcp_core.sv",
    "rtl/pad_input.sv",
    "rtl/pad_output.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/scan_mux.sv",
    "rtl/lomond_pcp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "adc_clk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "ring_clk",
      "period_ns": 50,
      "target_ns": 50
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lomond_pcp_tb",
    "files": [
      "tb/converter_source.sv",
      "tb/lomond_pcp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=full_load",
      "+test=half_aperture",
      "+test=idle",
      "+test=ring",
      "+test=mbist",
      "+test=resets",
      "+test=early_fires",
      "+test=long_gate",
      "+test=overflow",
      "+test=drift",
      "+test=clip",
      "+test=restart"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pcp_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/mbist.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
