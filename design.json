{
  "top": "pistoia_ha",
  "files": [
    "rtl/ha_pkg.sv",
    "rtl/ha_arbiter.sv",
    "rtl/ha_clock_gate.sv",
    "rtl/ha_clock_mux.sv",
    "rtl/ha_clock_reset.sv",
    "rtl/ha_data_array.sv",
    "rtl/ha_ddr_out.sv",
    "rtl/ha_evict_buffers.sv",
    "rtl/ha_fill_buffers.sv",
    "rtl/ha_gray_pointer.sv",
    "rtl/ha_host_port.sv",
    "rtl/ha_lane_fifo.sv",
    "rtl/ha_line_state.sv",
    "rtl/ha_line_store.sv",
    "rtl/ha_mshr.sv",
    "rtl/ha_regs.sv",
    "rtl/ha_replay_queue.sv",
    "rtl/ha_reset_stage.sv",
    "rtl/ha_response.sv",
    "rtl/ha_rx_lane.sv",
    "rtl/ha_sram_data.sv",
    "rtl/ha_sram_merge.sv",
    "rtl/ha_sram_mshr.sv",
    "rtl/ha_sram_tag.sv",
    "rtl/ha_sync.sv",
    "rtl/ha_tag_pipe.sv",
    "rtl/ha_tx_lane.sv",
    "rtl/ha_way_queue.sv",
    "rtl/pistoia_ha.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "rx0_fclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "rx1_fclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "rx2_fclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "rx3_fclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pistoia_ha_tb",
    "files": [
      "tb/ha_tb_pkg.sv",
      "tb/ha_tb_axil.sv",
      "tb/ha_tb_host.sv",
      "tb/pistoia_ha_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=merge_storm",
      "+test=latency",
      "+test=core_reset",
      "+test=lane_reset",
      "+test=hazards",
      "+test=races",
      "+test=grant_races",
      "+test=ordering",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=7 +latency_max=200 +ready_percent=40 +read_percent=85"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/refmodel.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}