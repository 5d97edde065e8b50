{
  "top": "demod",
  "files": [
    "rtl/demod_pkg.sv",
    "rtl/constellation_pkg.sv",
    "rtl/booth_mult.sv",
    "rtl/carrier_loop.sv",
    "rtl/clock_gate.sv",
    "rtl/cordic_atan2.sv",
    "rtl/csr.sv",
    "rtl/demod.sv",
    "rtl/equalizer.sv",
    "rtl/equalizer_tap.sv",
    "rtl/flush_handshake.sv",
    "rtl/frame_sync.sv",
    "rtl/gray_counter_sync.sv",
    "rtl/in_fifo.sv",
    "rtl/out_fifo.sv",
    "rtl/phase_estimator.sv",
    "rtl/pilot_phase.sv",
    "rtl/pl_scrambler.sv",
    "rtl/plsc_decoder.sv",
    "rtl/reset_sync.sv",
    "rtl/sincos_table.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/stream_framer.sv",
    "rtl/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_cfg",
      "period_ns": 16.666,
      "target_ns": 16.666
    },
    {
      "port": "clk_adc",
      "period_ns": 10.417,
      "target_ns": 10.417
    },
    {
      "port": "clk_fec",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_fec_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "demod_tb",
    "files": [
      "tb/demod_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=modcod +rate=45",
      "+test=modcod +rate=60 +adc_phase=0.0",
      "+test=modcod +rate=60 +adc_phase=5.3",
      "+test=normal",
      "+test=stop_restart",
      "+test=resets",
      "+test=reset_sweep",
      "+test=stalls",
      "+test=overflow",
      "+test=counters",
      "+test=settings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/demod_func.sdc"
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