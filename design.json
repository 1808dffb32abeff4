{
  "top": "coorg_aead",
  "files": [
    "rtl/coorg_aead_pkg.sv",
    "rtl/sbox_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/delay_line.sv",
    "rtl/reset_sync.sv",
    "rtl/scan_out_gate.sv",
    "rtl/test_control.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/trivium.sv",
    "rtl/keystream.sv",
    "rtl/key_store.sv",
    "rtl/sbox_share.sv",
    "rtl/sbox_lane.sv",
    "rtl/state_share.sv",
    "rtl/round_control.sv",
    "rtl/round_datapath.sv",
    "rtl/offset_share.sv",
    "rtl/offset_memory.sv",
    "rtl/tag_compare.sv",
    "rtl/sequencer_control.sv",
    "rtl/block_sequencer.sv",
    "rtl/stream_in.sv",
    "rtl/stream_out.sv",
    "rtl/buffer_control.sv",
    "rtl/lite_bridge.sv",
    "rtl/register_file.sv",
    "rtl/bist_controller.sv",
    "rtl/coorg_aead.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "lite_clk",
      "period_ns": 14.6,
      "target_ns": 14.6
    },
    {
      "port": "scan_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "coorg_aead_tb",
    "files": [
      "tb/coorg_aead_tb_pkg.sv",
      "tb/sram_fault_pkg.sv",
      "tb/stream_source.sv",
      "tb/stream_sink.sv",
      "tb/key_source.sv",
      "tb/trng_source.sv",
      "tb/lite_master.sv",
      "tb/coorg_aead_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=vectors",
      "+test=mixed +seed=3",
      "+test=invalid,long",
      "+test=keys",
      "+test=reseed",
      "+test=bist",
      "+test=resets",
      "+test=workload_ocb",
      "+test=workload_colm",
      "+test=scan",
      "+test=shift_power",
      "+test=late_beats"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/coorg_aead/config.mk",
    "sdc": [
      "constraints/coorg_aead_func.sdc"
    ]
  },
  "goal": {
    "figure": "ocb_lane_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "RFC 7253",
      "COLM v1 specification",
      "FIPS-197",
      "Trivium specification",
      "DPA Protected Implementation of OCB and COLM Authenticated Ciphers"
    ]
  }
}