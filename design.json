{
  "top": "stirling_vse",
  "files": [
    "rtl/vse_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/config_engine.sv",
    "rtl/csr.sv",
    "rtl/down_pipe.sv",
    "rtl/freq_monitor.sv",
    "rtl/hotplug.sv",
    "rtl/id_remap.sv",
    "rtl/inject_queue.sv",
    "rtl/pll_control.sv",
    "rtl/reg_port.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_1p_256x32.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/stall_buffer.sv",
    "rtl/stirling_vse.sv",
    "rtl/sync_2ff.sv",
    "rtl/up_pipe.sv",
    "rtl/window_array.sv",
    "rtl/window_walk.sv"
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
      "model/vse_model.sv",
      "tb/pll_stim_pkg.sv",
      "tb/vse_tb_pkg.sv",
      "tb/stirling_vse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1fs",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=enumeration",
      "+test=window",
      "+test=hotplug",
      "+test=remap",
      "+test=monitor",
      "+test=lock",
      "+test=resets",
      "+test=random +seed=1",
      "+test=model_cex",
      "+test=bridges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vse_model.sv",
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
