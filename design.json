{
  "top": "xcode",
  "files": [
    "rtl/xcode_sync.sv",
    "rtl/xcode_reset_sync.sv",
    "rtl/xcode_reset_stage.sv",
    "rtl/xcode_clock_gate.sv",
    "rtl/xcode_tie.sv",
    "rtl/xcode_sram_2p_256x32.sv",
    "rtl/xcode_sram_2p_256x16.sv",
    "rtl/xcode_handshake_request.sv",
    "rtl/xcode_handshake_response.sv",
    "rtl/xcode_rx_lane.sv",
    "rtl/xcode_deskew_lane.sv",
    "rtl/xcode_deskew_read.sv",
    "rtl/xcode_lane_crossbar.sv",
    "rtl/xcode_marker_remove.sv",
    "rtl/xcode_descrambler.sv",
    "rtl/xcode_assembly.sv",
    "rtl/xcode_compact_half.sv",
    "rtl/xcode_compact.sv",
    "rtl/xcode_ingress_gearbox.sv",
    "rtl/xcode_line_in.sv",
    "rtl/xcode_egress_gearbox.sv",
    "rtl/xcode_expand_half.sv",
    "rtl/xcode_expand.sv",
    "rtl/xcode_scrambler.sv",
    "rtl/xcode_marker_insert.sv",
    "rtl/xcode_tx_fifo.sv",
    "rtl/xcode_tx_control.sv",
    "rtl/xcode_ahb_slave.sv",
    "rtl/xcode_regs.sv",
    "rtl/xcode_rx_status.sv",
    "rtl/xcode_tx_status.sv",
    "rtl/xcode.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 6.25,
      "target_ns": 6.25
    },
    {
      "port": "rx_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "tx_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "xcode_tb",
    "files": [
      "tb/xcode_tb_pkg.sv",
      "tb/xcode_client.sv",
      "tb/xcode_line_loop.sv",
      "tb/xcode_ingress_check.sv",
      "tb/xcode_tx_check.sv",
      "tb/xcode_ahb_master.sv",
      "tb/xcode_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/basic"
    ],
    "seconds": 6,
    "defines": [
      "FUNCTIONAL"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=model_case +seed=2",
      "+test=skew +seed=3",
      "+test=lanes_apart +seed=4",
      "+test=back_pressure +seed=5",
      "+test=resets +seed=6",
      "+test=min_resets +seed=7",
      "+test=marker_positions +seed=8",
      "+test=lock_loss +seed=9",
      "+test=registers +seed=10",
      "+test=tx_restart +seed=11",
      "+test=egress_errors +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xcode_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/xcode_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
