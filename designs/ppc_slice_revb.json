{
  "top": "ppc_slice",
  "files": [
    "rtl/ppc_clock_gate.sv",
    "rtl/ppc_sram.sv",
    "rtl/ppc_slice_input.sv",
    "rtl/ppc_level_table.sv",
    "build/revb/rtl/ppc_coord.sv",
    "rtl/ppc_tag_array.sv",
    "rtl/ppc_mshr_file.sv",
    "rtl/ppc_pfb.sv",
    "rtl/ppc_miss_port.sv",
    "rtl/ppc_bank_arbiter.sv",
    "rtl/ppc_miss_unit.sv",
    "rtl/ppc_texel_select.sv",
    "rtl/ppc_filter.sv",
    "build/revb/rtl/ppc_datapath.sv",
    "rtl/ppc_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ppc_tb",
    "files": [
      "rtl/ppc_sync.sv",
      "rtl/ppc_select.sv",
      "rtl/ppc_lane.sv",
      "rtl/ppc_miss_arbiter.sv",
      "rtl/ppc_coalescer.sv",
      "rtl/ppc_line_address.sv",
      "rtl/ppc_axi_read.sv",
      "rtl/ppc_fill_broadcast.sv",
      "rtl/ppc_cfg_bridge.sv",
      "rtl/ppc_regfile.sv",
      "rtl/ppc_row_repeater.sv",
      "rtl/ppc_top.sv",
      "model/ppc_model.sv",
      "tb/ppc_bench_pkg.sv",
      "tb/ppc_axi_memory.sv",
      "tb/ppc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=directed",
      "+test=backpressure",
      "+test=edges",
      "+test=axi_error",
      "+test=registers",
      "+test=resets",
      "+test=reset_sweep",
      "+test=lanes"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "PPC_REVISION_B"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ppc_model.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ppc_slice/config.mk",
    "sdc": [
      "constraints/ppc_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_quads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
