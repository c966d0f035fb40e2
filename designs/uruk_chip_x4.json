{
  "top": "uruk_chip_x4",
  "files": [
    "build/x4/rtl/clock_gate.sv",
    "build/x4/rtl/clock_mux.sv",
    "build/x4/rtl/clock_reset.sv",
    "build/x4/rtl/dec_branch.sv",
    "build/x4/rtl/dec_byte_buffer.sv",
    "build/x4/rtl/dec_halve.sv",
    "build/x4/rtl/dec_least4.sv",
    "build/x4/rtl/dec_output.sv",
    "build/x4/rtl/dec_recursion.sv",
    "build/x4/rtl/ingress.sv",
    "build/x4/rtl/ingress_fifo.sv",
    "build/x4/rtl/interleaver.sv",
    "build/x4/rtl/interleaver_stream.sv",
    "build/x4/rtl/lane_booth_rows.sv",
    "build/x4/rtl/lane_cmac.sv",
    "build/x4/rtl/lane_row_file.sv",
    "build/x4/rtl/lane_scaler.sv",
    "build/x4/rtl/map_decoder.sv",
    "build/x4/rtl/pad_ring.sv",
    "build/x4/rtl/phase_loop.sv",
    "build/x4/rtl/reciprocal.sv",
    "build/x4/rtl/regressor.sv",
    "build/x4/rtl/sample_buffer.sv",
    "build/x4/rtl/sequencer.sv",
    "build/x4/rtl/soft_mapper.sv",
    "build/x4/rtl/spi_port.sv",
    "build/x4/rtl/spi_registers.sv",
    "build/x4/rtl/sram_256x64.sv",
    "build/x4/rtl/sram_512x16.sv",
    "build/x4/rtl/sram_512x64.sv",
    "build/x4/rtl/sync_bit.sv",
    "build/x4/rtl/uruk_chip_x4.sv",
    "build/x4/rtl/uruk_lane_x4.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "smp_clk",
      "period_ns": 100,
      "target_ns": 100
    },
    {
      "port": "spi_sclk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "uruk_tb",
    "files": [
      "build/x4/tb/uruk_tb.sv"
    ],
    "inc": [
      "build/x4/tb"
    ],
    "data": [
      "tests/cases",
      "tb/cases",
      "eco/cases",
      "eco/eco2/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frame128,r40_t8",
      "+test=t16_f128,r40_t16",
      "+test=cfo,r25_t8",
      "+test=t16_reset,t16_l28,test_mode,test_mode_cs,restart_reset_chip",
      "+test=spi,swap,r30_w24",
      "+test=reset_ingress,reset_chip,t16_l31,restart_reset_ingress",
      "+test=t16_latch,t16_l24,r25_t16",
      "+test=reset_core,t16_l32,rst_spi,restart_reset_core,frame_chain",
      "+test=t16_cfo,t16_clamp,readback",
      "+test=fifo,t8_w24,t16_spi,t16_noisy,busy_access",
      "+test=reset_all,reset_core_short,lane_taps,cycle_budget +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/__main__.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "uruk_lane_x4"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/x4/chip/config.mk",
    "sdc": [
      "flow/x4/chip/uruk_chip_x4.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_symbol",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
