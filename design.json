{
  "top": "synp",
  "files": [
    "rtl/synp_pkg.sv",
    "rtl/synp_back.sv",
    "rtl/synp_build_handshake.sv",
    "rtl/synp_builder.sv",
    "rtl/synp_checksum.sv",
    "rtl/synp_clock_gate.sv",
    "rtl/synp_cookie.sv",
    "rtl/synp_cookie_filter.sv",
    "rtl/synp_counters.sv",
    "rtl/synp_delay_line.sv",
    "rtl/synp_egress.sv",
    "rtl/synp_extract.sv",
    "rtl/synp_front.sv",
    "rtl/synp_ingress.sv",
    "rtl/synp_ip_sum.sv",
    "rtl/synp_lane_rotate.sv",
    "rtl/synp_lane_shift.sv",
    "rtl/synp_link_rx.sv",
    "rtl/synp_link_tx.sv",
    "rtl/synp_merge.sv",
    "rtl/synp_options.sv",
    "rtl/synp_place.sv",
    "rtl/synp_prefix_adder.sv",
    "rtl/synp_regs.sv",
    "rtl/synp_reset_sync.sv",
    "rtl/synp_siphash_half.sv",
    "rtl/synp_siphash_round.sv",
    "rtl/synp_slot_queue.sv",
    "rtl/synp_sram_256x128.sv",
    "rtl/synp_sram_256x64.sv",
    "rtl/synp_sram_64x256.sv",
    "rtl/synp_sum_tree.sv",
    "rtl/synp_table.sv",
    "rtl/synp_table_admit.sv",
    "rtl/synp_table_lookup.sv",
    "rtl/synp_table_update.sv",
    "rtl/synp_timebase.sv",
    "rtl/synp_translate.sv",
    "rtl/synp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "synp_tb",
    "files": [
      "model/synp_ref.sv",
      "tb/synp_tb_if.sv",
      "tb/synp_flm_model.sv",
      "tb/synp_tb_pkg.sv",
      "tb/synp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=handshake",
      "+test=evictions",
      "+test=credits",
      "+test=insert",
      "+test=rollover",
      "+test=sink",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=framing",
      "+test=registers",
      "+test=protocol"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/synp_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/synp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_header",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
