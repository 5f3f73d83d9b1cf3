{
  "top": "gwf_top",
  "files": [
    "rtl/gwf_pkg.sv",
    "rtl/gwf_ahb_slave.sv",
    "rtl/gwf_arbiter.sv",
    "rtl/gwf_bist_collar.sv",
    "rtl/gwf_bist_controller.sv",
    "rtl/gwf_cfg_bridge.sv",
    "rtl/gwf_clock_gate.sv",
    "rtl/gwf_control.sv",
    "rtl/gwf_crossbar.sv",
    "rtl/gwf_error_counter.sv",
    "rtl/gwf_host_port.sv",
    "rtl/gwf_lfsr.sv",
    "rtl/gwf_link_state.sv",
    "rtl/gwf_mem_buffer.sv",
    "rtl/gwf_mem_history.sv",
    "rtl/gwf_mem_route.sv",
    "rtl/gwf_output_port.sv",
    "rtl/gwf_packet_queue.sv",
    "rtl/gwf_queue_filter.sv",
    "rtl/gwf_route_unit.sv",
    "rtl/gwf_slice.sv",
    "rtl/gwf_slice_regs.sv",
    "rtl/gwf_slice_rx.sv",
    "rtl/gwf_slice_tx.sv",
    "rtl/gwf_switch_request.sv",
    "rtl/gwf_sync.sv",
    "rtl/gwf_top.sv",
    "rtl/gwf_top_regs.sv",
    "rtl/gwf_update_broadcast.sv",
    "rtl/gwf_update_lanes.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.96,
      "target_ns": 0.96
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gwf_tb",
    "files": [
      "model/gwf_model_pkg.sv",
      "tb/gwf_ahb_master.sv",
      "tb/gwf_link_receiver.sv",
      "tb/gwf_link_partner.sv",
      "tb/gwf_host_engine.sv",
      "tb/gwf_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=arbitration,blockedvc,waitinghead,waitingshare",
      "+test=headqueue,handover",
      "+test=congestion,lostarbiter",
      "+test=stampwrap",
      "+test=resets,hostresume",
      "+test=registers,owedcredit",
      "+test=linkreset,hostegress",
      "+test=bist +stuck_sram=u_slice1.u_route_unit.u_route_table.u_ram +stuck_bit=7 +stuck_value=1 +expect_slice=1 +expect_sram=4",
      "+test=bist +stuck_sram=u_slice4.u_route_unit.u_history_b.u_ram +stuck_bit=20 +stuck_value=0 +expect_slice=4 +expect_sram=6",
      "+test=bist +stuck_sram=u_slice2.u_buffer.g_macro[2].u_ram +stuck_bit=40 +stuck_value=1 +expect_slice=2 +expect_sram=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "gwf_slice",
    "fakeregfile_64x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/gwf_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
