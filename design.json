{
  "top": "elbe_top",
  "files": [
    "rtl/common/elbe_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_512x32.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/channel/address_tracker.sv",
    "rtl/channel/channel_bus.sv",
    "rtl/channel/channel_sampler.sv",
    "rtl/channel/crc16.sv",
    "rtl/channel/crc5.sv",
    "rtl/channel/glitch_filter.sv",
    "rtl/channel/hdr_ddr_decoder.sv",
    "rtl/channel/hdr_ternary_decoder.sv",
    "rtl/channel/i2c_decoder.sv",
    "rtl/channel/i3c_sdr_decoder.sv",
    "rtl/channel/spi_decoder.sv",
    "rtl/channel/spike_detector.sv",
    "rtl/channel/target_emulator.sv",
    "rtl/pair/bist_collar.sv",
    "rtl/pair/channel.sv",
    "rtl/pair/channel_pair.sv",
    "rtl/pair/channel_regs.sv",
    "rtl/pair/image_port.sv",
    "rtl/pair/record_builder.sv",
    "rtl/pair/ring_writer.sv",
    "rtl/pair/trigger_comparator.sv",
    "rtl/top/clock_inverter.sv",
    "rtl/top/core_reset.sv",
    "rtl/top/elbe_top.sv",
    "rtl/top/mbist_ctrl.sv",
    "rtl/top/pad_bidir.sv",
    "rtl/top/pad_input.sv",
    "rtl/top/pad_output.sv",
    "rtl/top/pad_output_16ma.sv",
    "rtl/top/pad_tristate.sv",
    "rtl/top/pair_port.sv",
    "rtl/top/reg_master.sv",
    "rtl/top/reset_mux.sv",
    "rtl/top/spi_port.sv",
    "rtl/top/staging_buffer.sv",
    "rtl/top/timestamp.sv",
    "rtl/top/top_regs.sv",
    "rtl/top/trig_sequencer.sv",
    "rtl/top/upload_arbiter.sv",
    "rtl/top/upload_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "spi_sclk",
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
    "top": "elbe_tb",
    "files": [
      "tb/elbe_model.sv",
      "tb/elbe_scoreboard.sv",
      "tb/elbe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=protocols",
      "+test=latency",
      "+test=mbist",
      "+test=resets",
      "+test=backlog",
      "+test=workload +seed=2",
      "+test=tracker",
      "+test=upload_rate",
      "+test=stage_count",
      "+test=stage_timeout",
      "+test=sram_reset",
      "+test=emulator_words",
      "+test=ring_burst",
      "+test=overflow_time"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/elbe_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "channel_pair"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/elbe_top/config.mk",
    "sdc": [
      "constraints/elbe_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_upload_cycles_per_record",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
