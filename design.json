{
  "top": "bdof_satd",
  "files": [
    "rtl/bdof_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/stage_enable.sv",
    "rtl/delay_line.sv",
    "rtl/part_counter.sv",
    "rtl/event_counter.sv",
    "rtl/sram_64x256.sv",
    "rtl/gradient_lane.sv",
    "rtl/correlation_accum.sv",
    "rtl/shift_solver.sv",
    "rtl/sample_correct.sv",
    "rtl/satd_unit.sv",
    "rtl/row_fetch.sv",
    "rtl/grad_row_buffer.sv",
    "rtl/refine_store.sv",
    "rtl/cost_fifo.sv",
    "rtl/csr_block.sv",
    "rtl/bdof_satd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bdof_satd_tb",
    "files": [
      "tb/bdof_ref_pkg.sv",
      "tb/bdof_bench_pkg.sv",
      "tb/bdof_satd_ports.sv",
      "tb/bdof_satd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors_rows.hex",
      "tests/cases/vectors_costs.hex",
      "tests/cases/vectors_costs_bdof_off.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=edges +seed=1",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure +seed=3",
      "+test=registers +seed=4",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=access_resets +seed=6",
      "+test=workload +seed=7",
      "+test=vectors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/bdof_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/bdof_satd_func.sdc"
    ]
  },
  "goal": {
    "figure": "candidate_cycles_x_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}