{
  "top": "rockjumper",
  "files": [
    "rtl/rockjumper_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/reset_mux.sv",
    "rtl/fifo_ram.sv",
    "rtl/bank_ram.sv",
    "rtl/clock_control.sv",
    "rtl/link_receiver.sv",
    "rtl/cluster_fifo.sv",
    "rtl/cluster_assembler.sv",
    "rtl/valley_scan.sv",
    "rtl/charge_splitter.sv",
    "rtl/centroid_lane.sv",
    "rtl/fragment_commit.sv",
    "rtl/bank_crossbar.sv",
    "rtl/crossing_reader.sv",
    "rtl/output_serializer.sv",
    "rtl/spi_slave.sv",
    "rtl/control_registers.sv",
    "rtl/rockjumper_core.sv",
    "rtl/rockjumper.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "link_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_clk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rockjumper_tb",
    "files": [
      "tb/rockjumper_tb_pkg.sv",
      "tb/rockjumper_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=9",
      "+test=overload +seed=3",
      "+test=window +seed=4",
      "+test=resets +seed=5",
      "+test=spi +seed=6",
      "+test=scan +seed=7",
      "+test=directed +seed=8",
      "+test=overrun +seed=10",
      "+test=late +seed=11"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rockjumper_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.mk",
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
