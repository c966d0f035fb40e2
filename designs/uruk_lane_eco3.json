{
  "top": "uruk_lane",
  "files": [
    "build/eco3/rtl/uruk_lane.sv",
    "build/eco3/rtl/lane_booth_rows.sv",
    "build/eco3/rtl/lane_cmac.sv",
    "build/eco3/rtl/lane_row_file.sv",
    "build/eco3/rtl/lane_scaler.sv",
    "build/eco3/rtl/sram_512x64.sv",
    "build/eco3/rtl/clock_gate.sv"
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
      "build/eco3/rtl/clock_mux.sv",
      "build/eco3/rtl/clock_reset.sv",
      "build/eco3/rtl/dec_branch.sv",
      "build/eco3/rtl/dec_byte_buffer.sv",
      "build/eco3/rtl/dec_halve.sv",
      "build/eco3/rtl/dec_least4.sv",
      "build/eco3/rtl/dec_output.sv",
      "build/eco3/rtl/dec_recursion.sv",
      "build/eco3/rtl/ingress.sv",
      "build/eco3/rtl/ingress_fifo.sv",
      "build/eco3/rtl/interleaver.sv",
      "build/eco3/rtl/interleaver_stream.sv",
      "build/eco3/rtl/map_decoder.sv",
      "build/eco3/rtl/pad_ring.sv",
      "build/eco3/rtl/phase_loop.sv",
      "build/eco3/rtl/reciprocal.sv",
      "build/eco3/rtl/regressor.sv",
      "build/eco3/rtl/sample_buffer.sv",
      "build/eco3/rtl/sequencer.sv",
      "build/eco3/rtl/soft_mapper.sv",
      "build/eco3/rtl/spi_port.sv",
      "build/eco3/rtl/spi_registers.sv",
      "build/eco3/rtl/sram_256x64.sv",
      "build/eco3/rtl/sram_512x16.sv",
      "build/eco3/rtl/sync_bit.sv",
      "build/eco3/rtl/uruk_chip.sv",
      "build/eco3/tb/uruk_tb.sv"
    ],
    "inc": [
      "build/eco3/tb"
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
