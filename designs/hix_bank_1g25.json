{
  "top": "hix_bank",
  "files": [
    "build/1g25/hix_top_eco2/src/rtl/hix_pkg.sv",
    "build/1g25/hix_top_eco2/src/rtl/hix_clock_gate.sv",
    "build/1g25/hix_top_eco2/src/rtl/hix_sram_256x128.sv",
    "build/1g25/hix_top_eco2/src/rtl/hix_secded_encode.sv",
    "build/1g25/hix_top_eco2/src/rtl/hix_secded_decode.sv",
    "build/1g25/hix_top_eco2/src/rtl/hix_bank_correct.sv",
    "build/1g25/hix_top_eco2/src/rtl/hix_bank_select.sv",
    "build/1g25/hix_top_eco2/src/rtl/hix_bank_queue.sv",
    "build/1g25/hix_top_eco2/src/rtl/hix_mbist.sv",
    "build/1g25/hix_top_eco2/src/rtl/hix_bank.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hix_tb",
    "files": [
      "build/1g25/hix_top_eco2/src/rtl/hix_ahb.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_ahb_cdc.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_ahb_slave.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_booth_encoder.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_booth_row.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_compressor_42.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_core.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_core_entry.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_core_fifo.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_core_lane.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_core_rr.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_core_verify.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_flash_req.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_fp_alt.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_front.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_hash.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_id_free_list.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_ingest.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_ingest_op_queue.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_keybuf_ctrl.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_kick.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_mul64.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_mul64_adder.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_regs.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_regs_counter.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_reset_sync.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_results.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_rf_64x64.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_scoreboard.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_stash.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_sync_2ff.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_top.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_verify.sv",
      "build/1g25/hix_top_eco2/src/rtl/hix_xbar.sv",
      "build/1g25/hix_top_eco2/src/tb/macros/fakeram_256x128.v",
      "build/1g25/hix_top_eco2/src/tb/macros/fakeregfile_64x64.v",
      "build/1g25/hix_top_eco2/src/tb/hix_tb_pkg.sv",
      "build/1g25/hix_top_eco2/src/tb/hix_tb_table_pkg.sv",
      "build/1g25/hix_top_eco2/src/tb/hix_tb_flash_pkg.sv",
      "build/1g25/hix_top_eco2/src/tb/hix_tb_ahb.sv",
      "build/1g25/hix_top_eco2/src/tb/hix_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload +period_ns=0.8",
      "+test=cases +period_ns=0.8",
      "+test=long_keys,ecc,counter_sums +period_ns=0.8",
      "+test=collisions,flash_waiting,flash_edges,flash_ready_low,flash_write_wait +period_ns=0.8",
      "+test=kick +sram_fault=u_bank1.u_mem4:40:3:5:4,u_bank0.u_mem2:100:3:121:126,u_bank2.u_mem7:222:3:40:58,u_bank3.u_mem1:3:3:116:64 +period_ns=0.8",
      "+test=bist +period_ns=0.8",
      "+test=bist_fault +sram_fault=u_bank2.u_mem5:17:1:3 +period_ns=0.8",
      "+test=ahb +sram_fault=u_bank0.u_mem0:17:2:3,u_bank1.u_mem5:200:2:100,u_bank2.u_mem3:90:2:60,u_bank3.u_mem6:5:2:127,u_bank1.u_mem0:60:4:9:116,u_bank1.u_mem1:60:4:21:79,u_bank1.u_mem2:60:4:52:115,u_bank1.u_mem3:60:4:16:64,u_bank3.u_mem4:150:4:51:67,u_bank3.u_mem5:150:4:52:100,u_bank3.u_mem6:150:4:12:116,u_bank3.u_mem7:150:4:26:110 +period_ns=0.8",
      "+test=reset_core,flash_reset,flash_reset_fall +period_ns=0.8",
      "+test=reset_ahb +period_ns=0.8",
      "+test=reset_both +period_ns=0.8",
      "+test=reset_cdc,counter_sampling +period_ns=0.8"
    ]
  },
  "macros": [
    "fakeram_256x128"
  ],
  "flow": {
    "config": "flow/hix_bank/config.mk",
    "sdc": [
      "constraints/hix_bank_1g25.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/hix_model.py",
  "platform": "asap7",
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
