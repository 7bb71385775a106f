{
  "top": "ovd",
  "files": [
    "rtl/ovd_reset_stages.sv",
    "rtl/ovd_clock_gate.sv",
    "rtl/ovd_clock_divider.sv",
    "rtl/ovd_axi_slave.sv",
    "rtl/ovd_regs.sv",
    "rtl/ovd_lift.sv",
    "rtl/ovd_halo_rx.sv",
    "rtl/ovd_halo_tx.sv",
    "rtl/ovd_slab_bank.sv",
    "rtl/ovd_slab.sv",
    "rtl/ovd_window.sv",
    "rtl/ovd_weight_ram.sv",
    "rtl/ovd_mac_array.sv",
    "rtl/ovd_requant.sv",
    "rtl/ovd_heads.sv",
    "rtl/ovd_emit.sv",
    "rtl/ovd_sequencer.sv",
    "rtl/ovd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.938, "target_ns": 0.938}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "s_axi_aresetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "ovd_tb",
    "files": [
      "tb/ovd_tb_pkg.sv",
      "tb/ovd_tb_axi_master.sv",
      "tb/ovd_tb_feature_source.sv",
      "tb/ovd_tb_neighbour.sv",
      "tb/ovd_tb_record_sink.sv",
      "tb/ovd_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=halo_gaps",
      "+test=west_edge",
      "+test=east_edge",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=axi_regions",
      "+test=axi_phase_stuck",
      "+test=limits",
      "+test=early_neighbour"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ovd_model.py",
  "macros": ["fakeram_256x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/setup.tcl", "sdc": ["constraints/ovd_func.sdc"]},
  "goal": {"figure": "voxel_channel_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
