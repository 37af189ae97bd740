{
  "top": "atc_bank",
  "files": [
    "rtl/common/atc_pkg.sv",
    "rtl/common/atc_clock_gate.sv",
    "rtl/common/atc_regfile_64x64.sv",
    "rtl/common/atc_reset_sync.sv",
    "rtl/common/atc_sram_256x128.sv",
    "rtl/common/atc_sram_256x64.sv",
    "rtl/common/atc_sync.sv",
    "rtl/bank/atc_bank.sv",
    "rtl/bank/atc_bank_age.sv",
    "rtl/bank/atc_bank_arbiter.sv",
    "rtl/bank/atc_bank_ats.sv",
    "rtl/bank/atc_bank_compare.sv",
    "rtl/bank/atc_bank_ecc_correct.sv",
    "rtl/bank/atc_bank_ecc_encode.sv",
    "rtl/bank/atc_bank_ecc_syndrome.sv",
    "rtl/bank/atc_bank_encode.sv",
    "rtl/bank/atc_bank_fill_input.sv",
    "rtl/bank/atc_bank_init.sv",
    "rtl/bank/atc_bank_input.sv",
    "rtl/bank/atc_bank_lowest.sv",
    "rtl/bank/atc_bank_oldest.sv",
    "rtl/bank/atc_bank_output.sv",
    "rtl/bank/atc_bank_owner_find.sv",
    "rtl/bank/atc_bank_queue.sv",
    "rtl/bank/atc_bank_replay.sv",
    "rtl/bank/atc_bank_resolve.sv",
    "rtl/bank/atc_bank_return_credit.sv",
    "rtl/bank/atc_bank_slots.sv",
    "rtl/bank/atc_bank_tag_compare.sv",
    "rtl/bank/atc_bank_victim.sv",
    "rtl/bank/atc_bank_walk.sv",
    "rtl/bank/atc_bank_walk_match.sv"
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
  "bench": {
    "top": "atc_tb",
    "files": [
      "rtl/top/atc_ats_request.sv",
      "rtl/top/atc_credit_counter.sv",
      "rtl/top/atc_fifo.sv",
      "rtl/top/atc_fill_arbiter.sv",
      "rtl/top/atc_inbound.sv",
      "rtl/top/atc_ingress.sv",
      "rtl/top/atc_inval_engine.sv",
      "rtl/top/atc_issue.sv",
      "rtl/top/atc_link_queue.sv",
      "rtl/top/atc_reg_core.sv",
      "rtl/top/atc_reg_mgmt.sv",
      "rtl/top/atc_request_select.sv",
      "rtl/top/atc_reset_tree.sv",
      "rtl/top/atc_return_arbiter.sv",
      "rtl/top/atc_return_buffer.sv",
      "rtl/top/atc_return_column.sv",
      "rtl/top/atc_top.sv",
      "tb/atc_tb_pkg.sv",
      "tb/atc_ref_model.sv",
      "tb/atc_dma_source.sv",
      "tb/atc_link_host.sv",
      "tb/atc_reg_driver.sv",
      "tb/atc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_bank[0].u_bank",
    "plusargs": [
      "+test=workload",
      "+test=collide",
      "+test=credits",
      "+test=inval",
      "+test=stall",
      "+test=errors +saturate",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset +seed=2",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=23"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/atc_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/atc_bank/config.mk",
    "sdc": [
      "constraints/atc_bank.func.sdc"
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
