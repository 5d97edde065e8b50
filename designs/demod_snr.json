{
  "top": "demod",
  "files": [
    "build/snr/source/rtl/demod_pkg.sv",
    "build/snr/source/rtl/constellation_pkg.sv",
    "build/snr/source/rtl/booth_mult.sv",
    "build/snr/source/rtl/carrier_lock.sv",
    "build/snr/source/rtl/carrier_loop.sv",
    "build/snr/source/rtl/clock_gate.sv",
    "build/snr/source/rtl/cordic_atan2.sv",
    "build/snr/source/rtl/csr.sv",
    "build/snr/source/rtl/demod.sv",
    "build/snr/source/rtl/equalizer.sv",
    "build/snr/source/rtl/equalizer_tap.sv",
    "build/snr/source/rtl/flush_handshake.sv",
    "build/snr/source/rtl/frame_sync.sv",
    "build/snr/source/rtl/gray_counter_sync.sv",
    "build/snr/source/rtl/in_fifo.sv",
    "build/snr/source/rtl/out_fifo.sv",
    "build/snr/source/rtl/phase_estimator.sv",
    "build/snr/source/rtl/pilot_phase.sv",
    "build/snr/source/rtl/pl_scrambler.sv",
    "build/snr/source/rtl/plsc_decoder.sv",
    "build/snr/source/rtl/reset_sync.sv",
    "build/snr/source/rtl/sincos_table.sv",
    "build/snr/source/rtl/snr_subblock.sv",
    "build/snr/source/rtl/snr_window.sv",
    "build/snr/source/rtl/sram_2p_256x32.sv",
    "build/snr/source/rtl/sram_2p_512x32.sv",
    "build/snr/source/rtl/stream_framer.sv",
    "build/snr/source/rtl/sync_bit.sv"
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
      "build/snr/source/tb/demod_tb.sv"
    ],
    "inc": [
      "build/snr/source/tb"
    ],
    "data": [
      "build/snr/source/tests/cases"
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
  "model": "build/snr/source/model/receiver.py",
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
