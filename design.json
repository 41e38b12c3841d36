{
  "top": "rxfe",
  "files": [
    "rtl/rxfe_adc_capture.sv",
    "rtl/rxfe_beat_fanout.sv",
    "rtl/rxfe_bit_sync.sv",
    "rtl/rxfe_cic_filter.sv",
    "rtl/rxfe_clock_gate.sv",
    "rtl/rxfe_clock_mux.sv",
    "rtl/rxfe_config_shadow.sv",
    "rtl/rxfe_cordic.sv",
    "rtl/rxfe_delay_line.sv",
    "rtl/rxfe_derotator.sv",
    "rtl/rxfe_farrow.sv",
    "rtl/rxfe_fifo_ram_32x46.sv",
    "rtl/rxfe_fifo_read_control.sv",
    "rtl/rxfe_fifo_write_control.sv",
    "rtl/rxfe_frame_banks.sv",
    "rtl/rxfe_frame_buffer.sv",
    "rtl/rxfe_frame_reader.sv",
    "rtl/rxfe_frame_sync.sv",
    "rtl/rxfe_frame_writer.sv",
    "rtl/rxfe_gardner.sv",
    "rtl/rxfe_matched_filter.sv",
    "rtl/rxfe_multiplier.sv",
    "rtl/rxfe_packer.sv",
    "rtl/rxfe_pilot_fir.sv",
    "rtl/rxfe_pilot_loop.sv",
    "rtl/rxfe_pilot_mixer.sv",
    "rtl/rxfe_pilot_nco.sv",
    "rtl/rxfe_pilot_path.sv",
    "rtl/rxfe_pilot_rotator.sv",
    "rtl/rxfe_regfile.sv",
    "rtl/rxfe_reset_sync.sv",
    "rtl/rxfe_sample_fifo.sv",
    "rtl/rxfe_sincos.sv",
    "rtl/rxfe_sram_256x32.sv",
    "rtl/rxfe_sram_256x64.sv",
    "rtl/rxfe_stage_delay.sv",
    "rtl/rxfe_status_snapshot.sv",
    "rtl/rxfe_stream_output.sv",
    "rtl/rxfe_timing_loop_filter.sv",
    "rtl/rxfe_timing_nco.sv",
    "rtl/rxfe_timing_recovery.sv",
    "rtl/rxfe_timing_window.sv",
    "rtl/rxfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "adc_dclk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rxfe_tb",
    "files": [
      "tb/rxfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core,reset_adc,reset_cfg",
      "+test=reset_all +seed=1",
      "+test=clock_stop",
      "+test=backpressure +seed=3",
      "+test=registers",
      "+test=phase_step,coefficients,impaired",
      "+test=scan_clock",
      "+test=timing_lock,timing_clamp",
      "+test=drain",
      "+test=commit_pause"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rxfe_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rxfe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
