{
  "top": "uruk_chip",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/dec_branch.sv",
    "rtl/dec_byte_buffer.sv",
    "rtl/dec_halve.sv",
    "rtl/dec_least4.sv",
    "rtl/dec_output.sv",
    "rtl/dec_recursion.sv",
    "rtl/ingress.sv",
    "rtl/ingress_fifo.sv",
    "rtl/interleaver.sv",
    "rtl/interleaver_stream.sv",
    "rtl/lane_booth_rows.sv",
    "rtl/lane_cmac.sv",
    "rtl/lane_row_file.sv",
    "rtl/lane_scaler.sv",
    "rtl/map_decoder.sv",
    "rtl/pad_ring.sv",
    "rtl/phase_loop.sv",
    "rtl/reciprocal.sv",
    "rtl/regressor.sv",
    "rtl/sample_buffer.sv",
    "rtl/sequencer.sv",
    "rtl/soft_mapper.sv",
    "rtl/spi_port.sv",
    "rtl/spi_registers.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_512x16.sv",
    "rtl/sram_512x64.sv",
    "rtl/sync_bit.sv",
    "rtl/uruk_chip.sv",
    "rtl/uruk_lane.sv"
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
      "tb/uruk_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases",
      "tb/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frame128",
      "+test=cfo",
      "+test=spi",
      "+test=rst_spi",
      "+test=reset_core",
      "+test=reset_ingress",
      "+test=reset_chip",
      "+test=reset_all +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=fifo",
      "+test=swap",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/__main__.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "uruk_lane"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/chip/config.mk",
    "sdc": [
      "flow/chip/uruk_chip.sdc"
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
