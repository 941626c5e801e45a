{
  "top": "flu_pipe",
  "files": [
    "rtl/flu_pkg.sv",
    "rtl/flu_pipe.sv",
    "rtl/flu_request.sv",
    "rtl/flu_hash.sv",
    "rtl/flu_way.sv",
    "rtl/flu_sram_256x128.sv",
    "rtl/flu_sram_256x64.sv",
    "rtl/flu_secded_decoder.sv",
    "rtl/flu_compare_select.sv",
    "rtl/flu_report.sv",
    "rtl/flu_action_table.sv",
    "rtl/flu_result.sv",
    "rtl/flu_update_receiver.sv",
    "rtl/flu_clock_gate.sv"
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
    "top": "flu_tb",
    "files": [
      "rtl/flu_activity_map.sv",
      "rtl/flu_aging.sv",
      "rtl/flu_aging_scanner.sv",
      "rtl/flu_axi_slave.sv",
      "rtl/flu_clock_divider.sv",
      "rtl/flu_clock_mux.sv",
      "rtl/flu_command.sv",
      "rtl/flu_command_sequencer.sv",
      "rtl/flu_default_table.sv",
      "rtl/flu_delete_queue.sv",
      "rtl/flu_exception_queue.sv",
      "rtl/flu_hit_coalescer.sv",
      "rtl/flu_insertion.sv",
      "rtl/flu_key_filter.sv",
      "rtl/flu_miss_arbiter.sv",
      "rtl/flu_regfile_128x64.sv",
      "rtl/flu_reset.sv",
      "rtl/flu_secded_encoder.sv",
      "rtl/flu_sram_256x32.sv",
      "rtl/flu_status.sv",
      "rtl/flu_top.sv",
      "rtl/flu_update.sv",
      "rtl/flu_update_arbiter.sv",
      "rtl/flu_write_history.sv",
      "tb/flu_tb_pkg.sv",
      "tb/flu_tb_scoreboard.sv",
      "tb/flu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_pipe0",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=errors",
      "+test=ordering",
      "+test=queues",
      "+test=aging",
      "+test=resets",
      "+test=transfer_resets",
      "+test=random_resets +seed=1",
      "+test=random_resets +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/flu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flu_pipe/config.mk",
    "sdc": [
      "constraints/flu_pipe.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Broadcast memory multi-microprocessor system, appendix (broadcast writes to replicas)"
    ]
  }
}