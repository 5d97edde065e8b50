{
  "top": "demod",
  "files": [
    "build/derivative/source/rtl/demod_pkg.sv",
    "build/derivative/source/rtl/constellation_pkg.sv",
    "build/derivative/source/rtl/booth_mult.sv",
    "build/derivative/source/rtl/carrier_lock.sv",
    "build/derivative/source/rtl/carrier_loop.sv",
    "build/derivative/source/rtl/clock_gate.sv",
    "build/derivative/source/rtl/cordic_atan2.sv",
    "build/derivative/source/rtl/csr.sv",
    "build/derivative/source/rtl/demod.sv",
    "build/derivative/source/rtl/equalizer.sv",
    "build/derivative/source/rtl/equalizer_tap.sv",
    "build/derivative/source/rtl/flush_handshake.sv",
    "build/derivative/source/rtl/frame_sync.sv",
    "build/derivative/source/rtl/gray_counter_sync.sv",
    "build/derivative/source/rtl/in_fifo.sv",
    "build/derivative/source/rtl/out_fifo.sv",
    "build/derivative/source/rtl/phase_estimator.sv",
    "build/derivative/source/rtl/pilot_phase.sv",
    "build/derivative/source/rtl/pl_scrambler.sv",
    "build/derivative/source/rtl/plsc_decoder.sv",
    "build/derivative/source/rtl/reset_sync.sv",
    "build/derivative/source/rtl/sincos_table.sv",
    "build/derivative/source/rtl/sram_2p_256x32.sv",
    "build/derivative/source/rtl/sram_2p_512x32.sv",
    "build/derivative/source/rtl/sram_2p_1024x32.sv",
    "build/derivative/source/rtl/stream_framer.sv",
    "build/derivative/source/rtl/sync_bit.sv"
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
      "build/derivative/source/tb/demod_tb.sv"
    ],
    "inc": [
      "build/derivative/source/tb"
    ],
    "data": [
      "build/derivative/source/tests/cases"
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
  "model": "build/derivative/source/model/receiver.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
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
