{
  "top": "manacor_rfc",
  "files": [
    "rtl/rfc_pkg.sv",
    "rtl/rfc_clock_gate.sv",
    "rtl/rfc_sram_256x64.sv",
    "rtl/rfc_sram_256x32.sv",
    "rtl/rfc_bist_collar.sv",
    "rtl/rfc_row_buffer.sv",
    "rtl/rfc_slot_list.sv",
    "rtl/rfc_ingest.sv",
    "rtl/rfc_pass_control.sv",
    "rtl/rfc_fetch.sv",
    "rtl/rfc_trellis_square.sv",
    "rtl/rfc_trellis_compressor.sv",
    "rtl/rfc_trellis_candidate.sv",
    "rtl/rfc_trellis_decision.sv",
    "rtl/rfc_trellis.sv",
    "rtl/rfc_survivor.sv",
    "rtl/rfc_traceback.sv",
    "rtl/rfc_reencode.sv",
    "rtl/rfc_packer.sv",
    "rtl/rfc_output.sv",
    "rtl/rfc_slice.sv",
    "rtl/rfc_sync.sv",
    "rtl/rfc_reset_sync.sv",
    "rtl/rfc_channel.sv",
    "rtl/rfc_status.sv",
    "rtl/rfc_distributor.sv",
    "rtl/rfc_merger.sv",
    "build/eco/ctrl_source/rtl/rfc_axi_regs.sv",
    "build/eco/ctrl_source/rtl/rfc_tap.sv",
    "build/eco/ctrl_source/rtl/rfc_bist_sequencer.sv",
    "build/eco/ctrl_source/rtl/manacor_rfc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "aclk",
      "period_ns": 1.7776,
      "target_ns": 1.7776
    },
    {
      "port": "tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "manacor_rfc_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/rfc_port_checker.sv",
      "build/eco/ctrl_source/tb/manacor_rfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=hold",
      "+test=frames",
      "+test=reset_core +tap_reset_entry",
      "+test=reset_axi +axi_reset_valid",
      "+test=reset_tap +stuck_ram=u_sram +stuck_bit=5 +stuck_value=0 +expect_fail=ffff",
      "+test=reset_all",
      "+test=axi +axi_address_bits",
      "+test=bist +race +tap_reset_request",
      "+test=bist_stuck +stuck_ram=u_slice_5*u_row_buffer* +stuck_bit=17 +stuck_value=1 +race",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rfc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "rfc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/manacor_rfc/config.mk",
    "sdc": [
      "constraints/manacor_rfc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": 16.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
