{
  "top": "orizaba_chip",
  "files": [
    "rtl/async_fifo.v",
    "rtl/bch_chien.v",
    "rtl/bch_decoder.v",
    "rtl/bch_remainder_step.v",
    "rtl/bch_ribm.v",
    "rtl/bch_syndrome.v",
    "rtl/bch_word_fifo.v",
    "rtl/clock_divider.v",
    "rtl/clock_mux.v",
    "rtl/clock_reset_unit.v",
    "rtl/config_registers.v",
    "rtl/crc24_step.v",
    "rtl/decoder_feed.v",
    "rtl/error_log.v",
    "rtl/event_counter.v",
    "rtl/flit_encoder.v",
    "rtl/gf_constant_multiply.v",
    "rtl/gf_multiply.v",
    "rtl/host_capture.v",
    "rtl/host_credit.v",
    "rtl/host_packet_parser.v",
    "rtl/host_payload_buffer.v",
    "rtl/host_port.v",
    "rtl/host_serializer.v",
    "rtl/link_layer.v",
    "rtl/link_receiver.v",
    "rtl/memory_bist.v",
    "rtl/orizaba_chip.v",
    "rtl/orizaba_core.v",
    "rtl/protocol_state_lane.v",
    "rtl/receive_arbiter.v",
    "rtl/replay_arbiter.v",
    "rtl/replay_controller.v",
    "rtl/reset_synchronizer.v",
    "rtl/scan_out_mux.v",
    "rtl/scrub_controller.v",
    "rtl/sram_256x64.v",
    "rtl/synchronizer.v",
    "rtl/transmitter.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "link_rx_clk",
      "period_ns": 15.0,
      "target_ns": 15.0
    },
    {
      "port": "host_rx_clk",
      "period_ns": 15.0,
      "target_ns": 15.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "orizaba_tb",
    "files": [
      "tb/orizaba_tb_pkg.sv",
      "tb/orizaba_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/flit_vectors.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=replay",
      "+test=credits",
      "+test=reset_chip",
      "+test=reset_link",
      "+test=reset_host",
      "+test=restart",
      "+test=bist",
      "+test=config",
      "+test=wrap",
      "+test=scrub"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/orizaba_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/constraints/orizaba_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_flit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "BCH Error Correction for the Femto FPGA Scrubber"
    ]
  }
}