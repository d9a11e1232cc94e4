{
  "top": "ozieri_tl",
  "files": [
    "rtl/ozieri_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_data_128x64.sv",
    "rtl/sram_hdr_64x256.sv",
    "rtl/flit_rx.sv",
    "rtl/tlp_decode.sv",
    "rtl/tlp_scan.sv",
    "rtl/tlp_walk.sv",
    "rtl/tlp_emit.sv",
    "rtl/tlp_extract.sv",
    "rtl/ds_chain_table.sv",
    "rtl/ds_free_rows.sv",
    "rtl/ds_lane_assign.sv",
    "rtl/ds_tlp_track.sv",
    "rtl/ds_lane.sv",
    "rtl/data_store.sv",
    "rtl/hs_slot_list.sv",
    "rtl/hs_hdr_ring.sv",
    "rtl/hs_stage_queue.sv",
    "rtl/hdr_store.sv",
    "rtl/cp_intake.sv",
    "rtl/cp_lane.sv",
    "rtl/credit_pool.sv",
    "rtl/ow_queue.sv",
    "rtl/ow_entries.sv",
    "rtl/order_window.sv",
    "rtl/dispatch.sv",
    "rtl/port_csr.sv",
    "rtl/rx_port.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_tag_256x64.sv",
    "rtl/tcc.sv",
    "rtl/fab_arb.sv",
    "rtl/cpl_route.sv",
    "rtl/apb_csr.sv",
    "rtl/ozieri_tl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ozieri_tl_tb",
    "files": [
      "tb/ref_model.sv",
      "tb/tlp_factory.sv",
      "tb/link_partner.sv",
      "tb/ring_stop.sv",
      "tb/tag_writer.sv",
      "tb/apb_driver.sv",
      "tb/ozieri_tl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=directed,hdr_cap",
      "+test=malformed",
      "+test=random",
      "+test=np_block",
      "+test=lanes,credit_cycles",
      "+test=burst",
      "+test=ring",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=rate",
      "+test=workload",
      "+test=shift"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "rx_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ozieri_tl/setup.tcl",
    "sdc": [
      "constraints/ozieri_tl/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
