{
  "top": "carport_seq",
  "files": [
    "rtl/seq_sync.sv",
    "rtl/seq_reset_sync.sv",
    "rtl/seq_clock_gate.sv",
    "rtl/seq_sram.sv",
    "rtl/seq_channel.sv",
    "rtl/seq_refill.sv",
    "rtl/seq_bank_memory.sv",
    "rtl/seq_bank.sv",
    "rtl/seq_fire_control.sv",
    "rtl/seq_print_rx.sv",
    "rtl/seq_reg_port.sv",
    "rtl/seq_reset_control.sv",
    "rtl/carport_seq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "clk_data", "period_ns": 16.0, "target_ns": 16.0},
    {"port": "clk_reg",  "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_data_n", "active": "low", "sync": false},
    {"port": "rst_reg_n",  "active": "low", "sync": false}
  ],
  "bench": {
    "top": "carport_seq_tb",
    "files": ["tb/register_port_monitor.sv", "tb/stream_monitor.sv", "tb/carport_seq_tb.sv"],
    "inc": [],
    "data": ["tb/vectors", "tests/cases/vectors"],
    "seconds": 31,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=steps",
      "+test=faults",
      "+test=fire_end",
      "+test=frames",
      "+test=reg_reset",
      "+test=resets +seed=1",
      "+test=reset_min +seed=2",
      "+test=sweep",
      "+test=reset_rails +vectors=tests/cases/vectors",
      "+test=reset_transfer +vectors=tests/cases/vectors",
      "+test=reset_swap +vectors=tests/cases/vectors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/carport_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/carport_seq.sdc"]},
  "goal": {"figure": "bench_edges_per_fire", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
