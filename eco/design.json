{
  "top": "stirling_vse",
  "files": [
    "build/eco/src/rtl/vse_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/clock_reset.sv",
    "build/eco/src/rtl/config_engine.sv",
    "build/eco/src/rtl/csr.sv",
    "build/eco/src/rtl/down_pipe.sv",
    "build/eco/src/rtl/freq_monitor.sv",
    "build/eco/src/rtl/hotplug.sv",
    "build/eco/src/rtl/id_remap.sv",
    "build/eco/src/rtl/inject_queue.sv",
    "build/eco/src/rtl/pll_control.sv",
    "build/eco/src/rtl/reg_port.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sram_1p_256x32.sv",
    "build/eco/src/rtl/sram_2p_128x64.sv",
    "build/eco/src/rtl/stall_buffer.sv",
    "build/eco/src/rtl/stirling_vse.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/up_pipe.sv",
    "build/eco/src/rtl/window_array.sv",
    "build/eco/src/rtl/window_walk.sv"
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
      "build/eco/src/model/vse_model.sv",
      "build/eco/src/tb/pll_stim_pkg.sv",
      "build/eco/src/tb/vse_tb_pkg.sv",
      "build/eco/src/tb/stirling_vse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=config +next=config_race",
      "+test=enumeration +next=self_parent",
      "+test=window +next=config_stream",
      "+test=hotplug +next=link_disable",
      "+test=remap",
      "+test=monitor",
      "+test=lock",
      "+test=resets +next=arrival_order",
      "+test=random +seed=1",
      "+test=model_cex +next=msi_write_race",
      "+test=bridges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/vse_model.sv",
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
