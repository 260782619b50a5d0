{
  "top": "taa_reproj",
  "files": [
    "rtl/common/taa_clock_gate.sv",
    "rtl/common/taa_mbist.sv",
    "rtl/common/taa_reset_sync.sv",
    "rtl/common/taa_sram_256x128.sv",
    "rtl/common/taa_sram_256x64.sv",
    "rtl/common/taa_sync.sv",
    "rtl/reproj/taa_reproj_band.sv",
    "rtl/reproj/taa_reproj_dilate.sv",
    "rtl/reproj/taa_reproj_disparity.sv",
    "rtl/reproj/taa_reproj_format.sv",
    "rtl/reproj/taa_reproj_intake.sv",
    "rtl/reproj/taa_reproj_sender.sv",
    "rtl/reproj/taa_reproj_sequencer.sv",
    "rtl/reproj/taa_reproj_store_port.sv",
    "rtl/reproj/taa_reproj_threshold.sv",
    "rtl/reproj/taa_reproj_window.sv",
    "rtl/reproj/taa_reproj.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "taa_top_tb",
    "files": [
      "rtl/slice/taa_bilinear.sv",
      "rtl/slice/taa_blend.sv",
      "rtl/slice/taa_carry_save.sv",
      "rtl/slice/taa_clamp.sv",
      "rtl/slice/taa_colour_pack.sv",
      "rtl/slice/taa_colour_unpack.sv",
      "rtl/slice/taa_lerp.sv",
      "rtl/slice/taa_neighbourhood.sv",
      "rtl/slice/taa_slice.sv",
      "rtl/slice/taa_slice_cmd_queue.sv",
      "rtl/slice/taa_slice_colour.sv",
      "rtl/slice/taa_slice_fill_writer.sv",
      "rtl/slice/taa_slice_history.sv",
      "rtl/slice/taa_slice_issue.sv",
      "rtl/slice/taa_slice_read_select.sv",
      "rtl/slice/taa_slice_resolve.sv",
      "rtl/slice/taa_slice_result_queue.sv",
      "rtl/slice/taa_sum4.sv",
      "rtl/slice/taa_ycocg.sv",
      "rtl/slice/taa_ycocg_inverse.sv",
      "rtl/top/taa_top_apb.sv",
      "rtl/top/taa_top_apb_pins.sv",
      "rtl/top/taa_top_bist.sv",
      "rtl/top/taa_top_config.sv",
      "rtl/top/taa_top_fill.sv",
      "rtl/top/taa_top_frame.sv",
      "rtl/top/taa_top_hop.sv",
      "rtl/top/taa_top_lane.sv",
      "rtl/top/taa_top_reset.sv",
      "rtl/top/taa_top_result.sv",
      "rtl/top/taa_top_status.sv",
      "rtl/top/taa_top.sv",
      "tb/taa_tb_apb_master.sv",
      "tb/taa_tb_axi_memory.sv",
      "tb/taa_tb_lane_driver.sv",
      "tb/taa_top_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_reproj",
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=distant",
      "+test=seams",
      "+test=edges",
      "+test=config",
      "+test=bist",
      "+test=bist_fault +corrupt=u_slice2.u_history.u_bank5",
      "+test=bist_fault +corrupt=u_reproj.u_ram_b0_r +corrupt_macro=37",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=lanes"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/taa_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/taa_reproj/config.mk",
    "sdc": [
      "flow/sdc/taa_reproj.sdc"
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
