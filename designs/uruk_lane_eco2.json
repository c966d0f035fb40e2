{
  "top": "uruk_lane",
  "files": [
    "build/eco2/rtl/uruk_lane.sv",
    "build/eco2/rtl/lane_booth_rows.sv",
    "build/eco2/rtl/lane_cmac.sv",
    "build/eco2/rtl/lane_row_file.sv",
    "build/eco2/rtl/lane_scaler.sv",
    "build/eco2/rtl/sram_512x64.sv",
    "build/eco2/rtl/clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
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
      "build/eco2/rtl/clock_mux.sv",
      "build/eco2/rtl/clock_reset.sv",
      "build/eco2/rtl/dec_branch.sv",
      "build/eco2/rtl/dec_byte_buffer.sv",
      "build/eco2/rtl/dec_halve.sv",
      "build/eco2/rtl/dec_least4.sv",
      "build/eco2/rtl/dec_output.sv",
      "build/eco2/rtl/dec_recursion.sv",
      "build/eco2/rtl/ingress.sv",
      "build/eco2/rtl/ingress_fifo.sv",
      "build/eco2/rtl/interleaver.sv",
      "build/eco2/rtl/interleaver_stream.sv",
      "build/eco2/rtl/map_decoder.sv",
      "build/eco2/rtl/pad_ring.sv",
      "build/eco2/rtl/phase_loop.sv",
      "build/eco2/rtl/reciprocal.sv",
      "build/eco2/rtl/regressor.sv",
      "build/eco2/rtl/sample_buffer.sv",
      "build/eco2/rtl/sequencer.sv",
      "build/eco2/rtl/soft_mapper.sv",
      "build/eco2/rtl/spi_port.sv",
      "build/eco2/rtl/spi_registers.sv",
      "build/eco2/rtl/sram_256x64.sv",
      "build/eco2/rtl/sram_512x16.sv",
      "build/eco2/rtl/sync_bit.sv",
      "build/eco2/rtl/uruk_chip.sv",
      "build/eco2/tb/uruk_tb.sv"
    ],
    "inc": [
      "build/eco2/tb"
    ],
    "data": [
      "tests/cases",
      "tb/cases",
      "eco/cases",
      "eco/eco2/cases"
    ],
    "instance": "dut.g_lane[0].u_lane",
    "plusargs": [
      "+test=workload",
      "+test=r40_t8",
      "+test=r40_t16",
      "+test=r25_t8",
      "+test=r25_t16",
      "+test=r30_w24",
      "+test=restart_reset_core",
      "+test=restart_reset_chip",
      "+test=restart_reset_ingress"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/uruk/lane.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "flow/lane/uruk_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
