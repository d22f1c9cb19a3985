{
  "top": "adamite_ca",
  "files": [
    "rtl/ca_secded_pkg.sv",
    "rtl/ca_pkg.sv",
    "rtl/adamite_ca.sv",
    "rtl/ca_clock_gate.sv",
    "rtl/ca_config.sv",
    "rtl/ca_data_array.sv",
    "rtl/ca_data_out.sv",
    "rtl/ca_data_way.sv",
    "rtl/ca_fifo_dual_push.sv",
    "rtl/ca_fill_queue.sv",
    "rtl/ca_head_queue.sv",
    "rtl/ca_link_port.sv",
    "rtl/ca_lookup.sv",
    "rtl/ca_lookup_arbiter.sv",
    "rtl/ca_reset_pipe.sv",
    "rtl/ca_ring_port.sv",
    "rtl/ca_ring_station.sv",
    "rtl/ca_secded_data_encode.sv",
    "rtl/ca_secded_tag_encode.sv",
    "rtl/ca_snoop_responder.sv",
    "rtl/ca_sram_data.sv",
    "rtl/ca_sram_repl.sv",
    "rtl/ca_sram_tag.sv",
    "rtl/ca_tag_check.sv",
    "rtl/ca_tag_init.sv",
    "rtl/ca_tracker.sv",
    "rtl/ca_tracker_entry.sv",
    "rtl/ca_victim_select.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.769,
      "target_ns": 0.769
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tb_adamite_ca",
    "files": [
      "tb/ca_ref_model.sv",
      "tb/ca_system_model.sv",
      "tb/tb_adamite_ca.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=latency",
      "+test=workload",
      "+test=wbvictim",
      "+test=conflict",
      "+test=replacement",
      "+test=errors",
      "+test=reset",
      "+test=config",
      "+test=stress",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/adamite_ca.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
