{
  "top": "csic",
  "files": [
    "rtl/csic_pkg.sv",
    "rtl/beam/csic_beam_pkg.sv",
    "rtl/common/csic_clock_gate.sv",
    "rtl/common/csic_regfile_32x46.sv",
    "rtl/common/csic_reset_sync.sv",
    "rtl/common/csic_sram_128x64.sv",
    "rtl/common/csic_sram_256x32.sv",
    "rtl/common/csic_sram_256x64.sv",
    "rtl/common/csic_sram_64x28.sv",
    "rtl/common/csic_sram_landing.sv",
    "rtl/common/csic_sync.sv",
    "rtl/ingress/csic_ingress.sv",
    "rtl/control/csic_sequencer.sv",
    "rtl/control/csic_stall.sv",
    "rtl/beam/csic_beam_arm.sv",
    "rtl/beam/csic_beam_control.sv",
    "rtl/beam/csic_beam_group.sv",
    "rtl/beam/csic_beam_lane.sv",
    "rtl/beam/csic_beam_root.sv",
    "rtl/beam/csic_beam_search.sv",
    "rtl/beam/csic_beam_select.sv",
    "rtl/beam/csic_beam_squarer.sv",
    "rtl/transform/csic_transform.sv",
    "rtl/transform/csic_transform_basis.sv",
    "rtl/transform/csic_transform_mac.sv",
    "rtl/transform/csic_transform_power.sv",
    "rtl/transform/csic_transform_seq.sv",
    "rtl/select/csic_select.sv",
    "rtl/select/csic_select_amplitude.sv",
    "rtl/select/csic_select_phase.sv",
    "rtl/select/csic_select_power.sv",
    "rtl/select/csic_select_rank.sv",
    "rtl/packer/csic_egress.sv",
    "rtl/packer/csic_packer.sv",
    "rtl/csic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "clk_fab",
      "period_ns": 1.428,
      "target_ns": 1.428
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csic_tb",
    "files": [
      "tb/csic_tb.sv",
      "tb/models/fakeram7_128x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram7_64x28.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeregfile_32x46.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=l6",
      "+test=excluded",
      "+test=weak_layer",
      "+test=ties",
      "+test=geometries +hold=dense",
      "+test=reset_core +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_fab +seed=1",
      "+test=held"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csic_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_128x64",
    "fakeram7_64x28",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
