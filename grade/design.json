{
  "top": "stirling_vse",
  "files": [
    "build/grade/src/rtl/vse_pkg.sv",
    "build/grade/src/rtl/clock_gate.sv",
    "build/grade/src/rtl/clock_mux.sv",
    "build/grade/src/rtl/clock_reset.sv",
    "build/grade/src/rtl/config_engine.sv",
    "build/grade/src/rtl/csr.sv",
    "build/grade/src/rtl/down_pipe.sv",
    "build/grade/src/rtl/freq_monitor.sv",
    "build/grade/src/rtl/hotplug.sv",
    "build/grade/src/rtl/id_remap.sv",
    "build/grade/src/rtl/inject_queue.sv",
    "build/grade/src/rtl/pll_control.sv",
    "build/grade/src/rtl/reg_port.sv",
    "build/grade/src/rtl/reset_sync.sv",
    "build/grade/src/rtl/sram_1p_256x32.sv",
    "build/grade/src/rtl/sram_2p_128x64.sv",
    "build/grade/src/rtl/stall_buffer.sv",
    "build/grade/src/rtl/stirling_vse.sv",
    "build/grade/src/rtl/sync_2ff.sv",
    "build/grade/src/rtl/up_pipe.sv",
    "build/grade/src/rtl/window_array.sv",
    "build/grade/src/rtl/window_walk.sv"
  ],
  "inc": [],
  "macros": [
    "ring_pll",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "clocks": [
    {
      "port": "clk_ref",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_reg",
      "period_ns": 5,
      "target_ns": 5
    },
    {
      "port": "clk_scan",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stirling_vse_tb",
    "files": [
      "build/grade/src/model/vse_model.sv",
      "build/grade/src/tb/pll_stim_pkg.sv",
      "build/grade/src/tb/vse_tb_pkg.sv",
      "build/grade/src/tb/stirling_vse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload +pll_divider=13 +monitor_limit=26",
      "+test=config +next=config_race +pll_divider=13 +monitor_limit=26",
      "+test=enumeration +next=self_parent +pll_divider=13 +monitor_limit=26",
      "+test=window +next=config_stream +pll_divider=13 +monitor_limit=26",
      "+test=hotplug +next=link_disable +pll_divider=13 +monitor_limit=26",
      "+test=remap +pll_divider=13 +monitor_limit=26",
      "+test=monitor +pll_divider=13 +monitor_limit=26",
      "+test=lock +pll_divider=13 +monitor_limit=26",
      "+test=resets +next=arrival_order +pll_divider=13 +monitor_limit=26",
      "+test=random +seed=1 +pll_divider=13 +monitor_limit=26",
      "+test=model_cex +next=msi_write_race +pll_divider=13 +monitor_limit=26",
      "+test=bridges +pll_divider=13 +monitor_limit=26"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade/src/model/vse_model.sv",
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
