{
  "top": "gfpt_demap",
  "files": [
    "rtl/gfpt_pkg.sv",
    "rtl/client_egress.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/decode_65b.sv",
    "rtl/egress_encoder.sv",
    "rtl/egress_packer.sv",
    "rtl/egress_pool.sv",
    "rtl/egress_read.sv",
    "rtl/enc_8b10b.sv",
    "rtl/gfpt_demap.sv",
    "rtl/lane.sv",
    "rtl/lane_assemble.sv",
    "rtl/lane_chain.sv",
    "rtl/lane_context.sv",
    "rtl/lane_delineate.sv",
    "rtl/lane_hec.sv",
    "rtl/lane_hunt.sv",
    "rtl/lane_next.sv",
    "rtl/mgmt_port.sv",
    "rtl/pool_channel.sv",
    "rtl/pool_entry.sv",
    "rtl/ram_ctx.sv",
    "rtl/ram_egress.sv",
    "rtl/reg_counter.sv",
    "rtl/reg_engine.sv",
    "rtl/reset_sync.sv",
    "rtl/sb_correct.sv",
    "rtl/sb_syndrome.sv",
    "rtl/sync_cell.sv",
    "macros/fakeregfile_64x64.sv",
    "macros/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "tx_clk_a",
      "period_ns": 4.706,
      "target_ns": 4.706
    },
    {
      "port": "tx_clk_b",
      "period_ns": 4.706,
      "target_ns": 4.706
    },
    {
      "port": "tx_clk_c",
      "period_ns": 4.706,
      "target_ns": 4.706
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_tx_a_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx_b_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_tx_c_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gfpt_demap_tb",
    "files": [
      "tb/gfpt_line_pkg.sv",
      "tb/gfpt_client_checker.sv",
      "tb/gfpt_client_source.sv",
      "tb/gfpt_demap_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=pool +seed=2",
      "+test=ppm +seed=3",
      "+test=correct +seed=4",
      "+test=pooldrop +seed=5",
      "+test=distance +seed=6",
      "+test=provision +seed=7",
      "+test=delineation +seed=8",
      "+test=resets +seed=9 +verilator+rand+reset+2",
      "+test=sweep +seed=10",
      "+test=restart +seed=11",
      "+test=enable +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gfpt_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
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
