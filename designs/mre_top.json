{
  "top": "mre_top",
  "files": [
    "rtl/mre_pkg.sv",
    "rtl/mre_sync.sv",
    "rtl/mre_clock_gate.sv",
    "rtl/mre_list_bank.sv",
    "rtl/mre_recirc_ram.sv",
    "rtl/mre_intake_buffer.sv",
    "rtl/mre_admission.sv",
    "rtl/mre_list_walker.sv",
    "rtl/mre_recirc_queue.sv",
    "rtl/mre_hazard_tracker.sv",
    "rtl/mre_copy_emitter.sv",
    "rtl/mre_slice_regs.sv",
    "rtl/mre_slice.sv",
    "rtl/mre_reset_ctrl.sv",
    "rtl/mre_apb_slave.sv",
    "rtl/mre_ctl_master.sv",
    "rtl/mre_xbar_input.sv",
    "rtl/mre_arbiter.sv",
    "rtl/mre_port_select.sv",
    "rtl/mre_ready_select.sv",
    "rtl/mre_port_stage.sv",
    "rtl/mre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mre_tb",
    "files": [
      "tb/mre_tb_pkg.sv",
      "tb/mre_ref_model.sv",
      "tb/mre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=uniform +seed=2",
      "+test=backpressure +seed=3",
      "+test=list_hazard +seed=4",
      "+test=order +seed=5",
      "+test=errors +seed=6",
      "+test=lending +seed=7",
      "+test=core_reset +seed=8",
      "+test=apb_reset +seed=9",
      "+test=both_resets +seed=10",
      "+test=registers +seed=11",
      "+test=stall +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/mre_ref_model.sv",
  "macros": [
    "mre_slice",
    "fakeram7_256x34",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mre_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
