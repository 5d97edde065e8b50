{
  "top": "demod",
  "files": [
    "build/speed/source/rtl/demod_pkg.sv",
    "build/speed/source/rtl/constellation_pkg.sv",
    "build/speed/source/rtl/booth_mult.sv",
    "build/speed/source/rtl/carrier_lock.sv",
    "build/speed/source/rtl/carrier_loop.sv",
    "build/speed/source/rtl/clock_gate.sv",
    "build/speed/source/rtl/cordic_atan2.sv",
    "build/speed/source/rtl/csr.sv",
    "build/speed/source/rtl/demod.sv",
    "build/speed/source/rtl/equalizer.sv",
    "build/speed/source/rtl/equalizer_tap.sv",
    "build/speed/source/rtl/flush_handshake.sv",
    "build/speed/source/rtl/frame_sync.sv",
    "build/speed/source/rtl/gray_counter_sync.sv",
    "build/speed/source/rtl/in_fifo.sv",
    "build/speed/source/rtl/out_fifo.sv",
    "build/speed/source/rtl/phase_estimator.sv",
    "build/speed/source/rtl/pilot_phase.sv",
    "build/speed/source/rtl/pl_scrambler.sv",
    "build/speed/source/rtl/plsc_decoder.sv",
    "build/speed/source/rtl/reset_sync.sv",
    "build/speed/source/rtl/sincos_table.sv",
    "build/speed/source/rtl/sram_2p_256x32.sv",
    "build/speed/source/rtl/sram_2p_512x32.sv",
    "build/speed/source/rtl/stream_framer.sv",
    "build/speed/source/rtl/sync_bit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "clk_cfg",
      "period_ns": 13.332,
      "target_ns": 13.332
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
      "build/speed/source/tb/demod_tb.sv"
    ],
    "inc": [
      "build/speed/source/tb"
    ],
    "data": [
      "build/speed/source/tests/cases"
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
  "model": "build/speed/source/model/receiver.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/demod_150_func.sdc"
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
