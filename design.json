{
  "top": "sra",
  "files": [
    "rtl/sra_pkg.sv",
    "rtl/sync_bit.sv",
    "rtl/rst_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/occ.sv",
    "rtl/wake_ctl.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_64x256.sv",
    "rtl/rx_front.sv",
    "rtl/rx_decode.sv",
    "rtl/ingress_store.sv",
    "rtl/np_tracker.sv",
    "rtl/dispatch.sv",
    "rtl/credit_ctl.sv",
    "rtl/dn_cdc.sv",
    "rtl/dn_link.sv",
    "rtl/up_link.sv",
    "rtl/up_cdc.sv",
    "rtl/read_table.sv",
    "rtl/tx_buffer.sv",
    "rtl/tx_out.sv",
    "rtl/ring_node.sv",
    "rtl/sra.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "eclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "lrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "erst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sra_tb",
    "files": [
      "model/sra_tlp_pkg.sv",
      "model/sra_ref_pkg.sv",
      "tb/host_model.sv",
      "tb/emu_model.sv",
      "tb/ring_master.sv",
      "tb/port_checks.sv",
      "tb/sra_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=lrst_traffic",
      "+test=erst_traffic",
      "+test=erst_full_tracker",
      "+test=rrst_traffic",
      "+test=halted_retry",
      "+test=upstream_errors",
      "+test=retry_mid_upstream",
      "+test=np_head_blocked",
      "+test=lrst_from_idle",
      "+test=drops_and_warnings"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sra_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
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
