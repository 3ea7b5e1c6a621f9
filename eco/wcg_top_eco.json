{
  "top": "wcg_top",
  "files": [
    "build/eco/src/rtl/wcg_pkg.sv",
    "build/eco/src/rtl/wcg_clock_gate.sv",
    "build/eco/src/rtl/wcg_sram_64x64.sv",
    "build/eco/src/rtl/wcg_in_queue.sv",
    "build/eco/src/rtl/wcg_tag_entry.sv",
    "build/eco/src/rtl/wcg_tag_cam.sv",
    "build/eco/src/rtl/wcg_free_rows.sv",
    "build/eco/src/rtl/wcg_evict_select.sv",
    "build/eco/src/rtl/wcg_line_buffer.sv",
    "build/eco/src/rtl/wcg_line_queue.sv",
    "build/eco/src/rtl/wcg_compress.sv",
    "build/eco/src/rtl/wcg_pack.sv",
    "build/eco/src/rtl/wcg_record_path.sv",
    "build/eco/src/rtl/wcg_slice.sv",
    "build/eco/src/rtl/wcg_sram_128x64.sv",
    "build/eco/src/rtl/wcg_reg_bank.sv",
    "build/eco/src/rtl/wcg_store_in.sv",
    "build/eco/src/rtl/wcg_dist_port.sv",
    "build/eco/src/rtl/wcg_ret_queue.sv",
    "build/eco/src/rtl/wcg_inject_arb.sv",
    "build/eco/src/rtl/wcg_header_builder.sv",
    "build/eco/src/rtl/wcg_stage_fifo.sv",
    "build/eco/src/rtl/wcg_mesh_port.sv",
    "build/eco/src/rtl/wcg_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/wcg_ref_pkg.sv",
  "platform": "asap7",
  "goal": {
    "figure": "bench_store_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "wcg_tb",
    "files": [
      "build/eco/src/tb/wcg_ref_pkg.sv",
      "build/eco/src/tb/wcg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=merge",
      "+test=split",
      "+test=flush",
      "+test=evict",
      "+test=config",
      "+test=reset",
      "+test=packets",
      "+test=stride",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "wcg_slice"
  ],
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/wcg_top.sdc"
    ]
  }
}
