{
  "top": "compositor",
  "files": [
    "build/eco/c13/src/rtl/common/clock_gate.sv",
    "build/eco/c13/src/rtl/common/sync_bit.sv",
    "build/eco/c13/src/rtl/common/reset_bypass.sv",
    "build/eco/c13/src/rtl/common/reset_sync.sv",
    "build/eco/c13/src/rtl/plane_decoder/plane_decoder_pkg.sv",
    "build/eco/c13/src/rtl/plane_decoder/bank_scheduler.sv",
    "build/eco/c13/src/rtl/plane_decoder/feed_fifo.sv",
    "build/eco/c13/src/rtl/plane_decoder/feed_router.sv",
    "build/eco/c13/src/rtl/plane_decoder/frame_setup.sv",
    "build/eco/c13/src/rtl/plane_decoder/header_parser.sv",
    "build/eco/c13/src/rtl/plane_decoder/header_store.sv",
    "build/eco/c13/src/rtl/plane_decoder/line_bank_ram.sv",
    "build/eco/c13/src/rtl/plane_decoder/line_reader.sv",
    "build/eco/c13/src/rtl/plane_decoder/pixel_output.sv",
    "build/eco/c13/src/rtl/plane_decoder/reconstruction_lane.sv",
    "build/eco/c13/src/rtl/plane_decoder/residual_unpacker.sv",
    "build/eco/c13/src/rtl/plane_decoder/tile_requester.sv",
    "build/eco/c13/src/rtl/plane_decoder/write_assembler.sv",
    "build/eco/c13/src/rtl/plane_decoder/plane_decoder.sv",
    "build/eco/c13/src/rtl/compositor/compositor_pkg.sv",
    "build/eco/c13/src/rtl/compositor/apb_slave.sv",
    "build/eco/c13/src/rtl/compositor/axi_read_master.sv",
    "build/eco/c13/src/rtl/compositor/blend_cascade.sv",
    "build/eco/c13/src/rtl/compositor/blend_stage.sv",
    "build/eco/c13/src/rtl/compositor/config_streamer.sv",
    "build/eco/c13/src/rtl/compositor/core_registers.sv",
    "build/eco/c13/src/rtl/compositor/crossing_reset.sv",
    "build/eco/c13/src/rtl/compositor/feed_distributor.sv",
    "build/eco/c13/src/rtl/compositor/gated_register.sv",
    "build/eco/c13/src/rtl/compositor/irq_event_crossing.sv",
    "build/eco/c13/src/rtl/compositor/join_fifo.sv",
    "build/eco/c13/src/rtl/compositor/output_stage.sv",
    "build/eco/c13/src/rtl/compositor/pixel_join.sv",
    "build/eco/c13/src/rtl/compositor/request_fifo.sv",
    "build/eco/c13/src/rtl/compositor/reset_pipeline.sv",
    "build/eco/c13/src/rtl/compositor/response_path.sv",
    "build/eco/c13/src/rtl/compositor/return_buffer.sv",
    "build/eco/c13/src/rtl/compositor/return_buffer_ram.sv",
    "build/eco/c13/src/rtl/compositor/zorder_select.sv",
    "build/eco/c13/src/rtl/compositor/compositor.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "compositor_tb",
    "files": [
      "build/eco/c13/src/model/compositor_model.sv",
      "build/eco/c13/src/tb/macros/fakeram_256x128.sv",
      "build/eco/c13/src/tb/macros/fakeregfile_128x64.sv",
      "build/eco/c13/src/tb/compositor_tb_pkg.sv",
      "build/eco/c13/src/tb/compositor_tb_bus.sv",
      "build/eco/c13/src/tb/compositor_test.sv",
      "build/eco/c13/src/tb/axi_read_slave.sv",
      "build/eco/c13/src/tb/pixel_sink.sv",
      "build/eco/c13/src/tb/compositor_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=tiles +seed=1",
      "+test=windows +seed=2",
      "+test=split +seed=3",
      "+test=lines +seed=4",
      "+test=registers +seed=5",
      "+test=errors +seed=6",
      "+test=core_reset +seed=7",
      "+test=apb_reset +seed=8",
      "+test=workload",
      "+test=latency200",
      "+test=stalls +seed=11",
      "+test=random +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/c13/src/model/compositor_model.sv",
  "macros": [
    "plane_decoder",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/compositor_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design and evaluation of a multi-path video blending IP (thesis), chapters 2 and 3",
      "Research and design of an improved AHB-based OSD soft core (thesis)"
    ]
  }
}
