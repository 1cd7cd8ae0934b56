{
  "top": "ild_queue",
  "files": [
    "rtl/ild_pkg.sv",
    "rtl/ild_clock_gate.sv",
    "rtl/ild_regfile_set.sv",
    "rtl/ild_queue_write.sv",
    "rtl/ild_queue_read.sv",
    "rtl/ild_window_align.sv",
    "rtl/ild_decode_out.sv",
    "rtl/ild_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ild_tb",
    "instance": "dut.u_queue",
    "files": [
      "rtl/ild_sync.sv",
      "rtl/ild_reset_sync.sv",
      "rtl/ild_length_decode.sv",
      "rtl/ild_lane.sv",
      "rtl/ild_exit_map.sv",
      "rtl/ild_chain_marks.sv",
      "rtl/ild_bank_tail.sv",
      "rtl/ild_lane_bank.sv",
      "rtl/ild_fetch_capture.sv",
      "rtl/ild_dispatch.sv",
      "rtl/ild_resolver.sv",
      "rtl/ild_carry_decoder.sv",
      "rtl/ild_core_regs.sv",
      "rtl/ild_apb_regs.sv",
      "rtl/ild_top.sv",
      "tb/ild_ref_model.sv",
      "tb/ild_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/x86_lengths.hex"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=random +seed=1",
      "+test=prefix +seed=1",
      "+test=bubble +seed=1",
      "+test=lone +seed=1",
      "+test=redirect +seed=1",
      "+test=backpressure +seed=1",
      "+test=parity +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_apb +seed=1",
      "+test=apb +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ild_ref_model.sv",
  "macros": [
    {
      "name": "fakeregfile_32x46",
      "model": "models/fakeregfile_32x46.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ild_queue/config.mk",
    "sdc": [
      "constraints/ild_queue.func.sdc"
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
