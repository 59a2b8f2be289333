{
  "top": "munia_pfe",
  "files": [
    "rtl/pfe_apb_regs.sv",
    "rtl/pfe_clock_gate.sv",
    "rtl/pfe_clock_or.sv",
    "rtl/pfe_clock_switch.sv",
    "rtl/pfe_desc_fifo.sv",
    "rtl/pfe_event_toggle.sv",
    "rtl/pfe_frame_ctrl.sv",
    "rtl/pfe_line_reader.sv",
    "rtl/pfe_output.sv",
    "rtl/pfe_plane_fetch.sv",
    "rtl/pfe_regfile_128x64.sv",
    "rtl/pfe_reset_sync.sv",
    "rtl/pfe_return_buffer.sv",
    "rtl/pfe_rotation_buffer.sv",
    "rtl/pfe_sram_256x256.sv",
    "rtl/pfe_strip_tracker.sv",
    "rtl/pfe_sync.sv",
    "rtl/pfe_test_clock_mux.sv",
    "rtl/pfe_tile_decoder.sv",
    "rtl/pfe_tile_walk.sv",
    "rtl/pfe_upsampler.sv",
    "rtl/pfe_walker.sv",
    "rtl/pfe_write_assembly.sv",
    "rtl/munia_pfe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_disp",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_lp",
      "period_ns": 1.818,
      "target_ns": 1.818
    },
    {
      "port": "clk_fab",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_apb",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_test",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "munia_pfe_tb",
    "files": [
      "tb/pfe_apb_master.sv",
      "tb/pfe_axi_memory.sv",
      "tb/munia_pfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=orient",
      "+test=tiles",
      "+test=stall",
      "+test=axi",
      "+test=modes +seed=3",
      "+test=resets",
      "+test=resync",
      "+test=windows",
      "+test=regs",
      "+test=lo"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pfe_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_hi.sdc"
    ]
  },
  "goal": {
    "figure": "bench_px_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
