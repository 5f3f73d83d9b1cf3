{
  "top": "gwf_slice",
  "files": ["rtl/gwf_pkg.sv",
            "rtl/gwf_bist_collar.sv",
            "rtl/gwf_clock_gate.sv",
            "rtl/gwf_error_counter.sv",
            "rtl/gwf_lfsr.sv",
            "rtl/gwf_link_state.sv",
            "rtl/gwf_mem_buffer.sv",
            "rtl/gwf_mem_history.sv",
            "rtl/gwf_mem_route.sv",
            "rtl/gwf_packet_queue.sv",
            "rtl/gwf_route_unit.sv",
            "rtl/gwf_slice.sv",
            "rtl/gwf_slice_regs.sv",
            "rtl/gwf_slice_rx.sv",
            "rtl/gwf_slice_tx.sv",
            "rtl/gwf_switch_request.sv",
            "rtl/gwf_update_lanes.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.96, "target_ns": 0.96}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "gwf_tb", "instance": "dut.u_slice0",
            "files": ["rtl/gwf_ahb_slave.sv",
                      "rtl/gwf_arbiter.sv",
                      "rtl/gwf_bist_controller.sv",
                      "rtl/gwf_cfg_bridge.sv",
                      "rtl/gwf_control.sv",
                      "rtl/gwf_crossbar.sv",
                      "rtl/gwf_host_port.sv",
                      "rtl/gwf_output_port.sv",
                      "rtl/gwf_queue_filter.sv",
                      "rtl/gwf_sync.sv",
                      "rtl/gwf_top.sv",
                      "rtl/gwf_top_regs.sv",
                      "rtl/gwf_update_broadcast.sv",
                      "model/gwf_model_pkg.sv",
                      "tb/gwf_ahb_master.sv",
                      "tb/gwf_link_receiver.sv",
                      "tb/gwf_link_partner.sv",
                      "tb/gwf_host_engine.sv",
                      "tb/gwf_tb.sv"],
            "inc": [],
            "plusargs": [
              "+test=workload",
              "+test=latency",
              "+test=arbitration,blockedvc",
              "+test=headqueue",
              "+test=congestion",
              "+test=stampwrap",
              "+test=resets,hostresume",
              "+test=registers,owedcredit",
              "+test=linkreset,hostegress",
              "+test=bist +stuck_sram=u_slice0.u_route_unit.u_route_table.u_ram +stuck_bit=30 +stuck_value=0 +expect_slice=0 +expect_sram=4",
              "+test=bist +stuck_sram=u_slice0.u_route_unit.u_history_a.u_ram +stuck_bit=3 +stuck_value=1 +expect_slice=0 +expect_sram=5",
              "+test=bist +stuck_sram=u_slice0.u_buffer.g_macro[1].u_ram +stuck_bit=12 +stuck_value=0 +expect_slice=0 +expect_sram=1"
            ]},
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["fakeregfile_64x64", "fakeram7_256x32", "fakeram7_64x28"],
  "platform": "asap7",
  "flow": {"config": "flow/slice/config.mk", "sdc": ["constraints/gwf_slice.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
