{
  "top": "rtd_top",
  "files": [
    "rtl/rtd_pkg.sv",
    "rtl/rtd_map_pkg.sv",
    "rtl/rtd_sync.sv",
    "rtl/rtd_reset_sync.sv",
    "rtl/rtd_clock_gate.sv",
    "rtl/rtd_check_enable.sv",
    "rtl/rtd_sram_64x256.sv",
    "rtl/rtd_pipe.sv",
    "rtl/rtd_hold_register.sv",
    "rtl/rtd_counter.sv",
    "rtl/rtd_prio_enc.sv",
    "rtl/rtd_aging.sv",
    "rtl/rtd_issue.sv",
    "rtl/rtd_bank.sv",
    "rtl/rtd_pair.sv",
    "rtl/rtd_reduce.sv",
    "rtl/rtd_record_out.sv",
    "rtl/rtd_slice_credit.sv",
    "rtl/rtd_slice_init.sv",
    "rtl/rtd_slice.sv",
    "rtl/rtd_link_mask.sv",
    "rtl/rtd_north_port.sv",
    "rtl/rtd_in_station.sv",
    "rtl/rtd_out_station.sv",
    "rtl/rtd_record_fifo.sv",
    "rtl/rtd_south_port.sv",
    "rtl/rtd_ahb_slave.sv",
    "rtl/rtd_regs.sv",
    "rtl/rtd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "rtd_tb",
    "files": [
      "model/rtd_ref.sv",
      "tb/rtd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hole_race",
      "+test=burst_group",
      "+test=aging_race",
      "+test=aging_silent",
      "+test=aging_exact",
      "+test=backpressure",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=registers",
      "+test=counters",
      "+test=random +seed=1 +rounds=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rtd_ref.sv",
  "macros": [
    "fakeram7_64x256",
    "rtd_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rtd_top/setup.tcl",
    "sdc": [
      "constraints/rtd_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": 0.5
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
