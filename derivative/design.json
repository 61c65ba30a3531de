{
  "top": "stirling_vse",
  "files": [
    "build/derivative/src/rtl/vse_pkg.sv",
    "build/derivative/src/rtl/clock_gate.sv",
    "build/derivative/src/rtl/clock_mux.sv",
    "build/derivative/src/rtl/clock_reset.sv",
    "build/derivative/src/rtl/config_engine.sv",
    "build/derivative/src/rtl/csr.sv",
    "build/derivative/src/rtl/down_pipe.sv",
    "build/derivative/src/rtl/freq_monitor.sv",
    "build/derivative/src/rtl/hotplug.sv",
    "build/derivative/src/rtl/id_remap.sv",
    "build/derivative/src/rtl/inject_queue.sv",
    "build/derivative/src/rtl/pll_control.sv",
    "build/derivative/src/rtl/reg_port.sv",
    "build/derivative/src/rtl/reset_sync.sv",
    "build/derivative/src/rtl/sram_1p_256x32.sv",
    "build/derivative/src/rtl/sram_2p_128x64.sv",
    "build/derivative/src/rtl/stall_buffer.sv",
    "build/derivative/src/rtl/stirling_vse.sv",
    "build/derivative/src/rtl/sync_2ff.sv",
    "build/derivative/src/rtl/up_pipe.sv",
    "build/derivative/src/rtl/window_array.sv",
    "build/derivative/src/rtl/window_walk.sv"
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
      "build/derivative/src/model/vse_model.sv",
      "build/derivative/src/tb/pll_stim_pkg.sv",
      "build/derivative/src/tb/vse_tb_pkg.sv",
      "build/derivative/src/tb/stirling_vse_tb.sv"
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
      "+test=remap +next=remap_replace",
      "+test=monitor",
      "+test=lock",
      "+test=resets +next=arrival_order",
      "+test=random +seed=1",
      "+test=model_cex +next=msi_write_race",
      "+test=bridges +next=leaf_parent"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/derivative/src/model/vse_model.sv",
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
