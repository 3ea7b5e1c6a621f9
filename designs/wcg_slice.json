{
  "top": "wcg_slice",
  "files": [
    "rtl/wcg_pkg.sv",
    "rtl/wcg_clock_gate.sv",
    "rtl/wcg_sram_64x64.sv",
    "rtl/wcg_in_queue.sv",
    "rtl/wcg_tag_entry.sv",
    "rtl/wcg_tag_cam.sv",
    "rtl/wcg_free_rows.sv",
    "rtl/wcg_evict_select.sv",
    "rtl/wcg_line_buffer.sv",
    "rtl/wcg_line_queue.sv",
    "rtl/wcg_compress.sv",
    "rtl/wcg_pack.sv",
    "rtl/wcg_record_path.sv",
    "rtl/wcg_slice.sv"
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
  "model": "tb/wcg_ref_pkg.sv",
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
      "rtl/wcg_sram_128x64.sv",
      "rtl/wcg_reg_bank.sv",
      "rtl/wcg_store_in.sv",
      "rtl/wcg_dist_port.sv",
      "rtl/wcg_ret_queue.sv",
      "rtl/wcg_inject_arb.sv",
      "rtl/wcg_header_builder.sv",
      "rtl/wcg_stage_fifo.sv",
      "rtl/wcg_mesh_port.sv",
      "rtl/wcg_top.sv",
      "tb/wcg_ref_pkg.sv",
      "tb/wcg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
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
    "fakeregfile_64x64"
  ],
  "flow": {
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/wcg_slice.sdc"
    ]
  }
}
