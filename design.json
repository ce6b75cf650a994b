{
  "top": "finial_cmv",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/fe_capture.sv",
    "rtl/fe_decimator.sv",
    "rtl/fe_packer.sv",
    "rtl/sample_fifo.sv",
    "rtl/link_control.sv",
    "rtl/snapshot_writer.sv",
    "rtl/snapshot_capture.sv",
    "rtl/snapshot_reader.sv",
    "rtl/aes_sbox.sv",
    "rtl/aes_core.sv",
    "rtl/marker_gen.sv",
    "rtl/marker_fifo.sv",
    "rtl/lane_tree.sv",
    "rtl/replay_lane.sv",
    "rtl/stat_unit.sv",
    "rtl/reg_port.sv",
    "rtl/sequencer.sv",
    "rtl/finial_cmv.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 13.333, "target_ns": 13.333},
    {"port": "fe_clk", "period_ns": 15.273, "target_ns": 15.273},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fe_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "finial_cmv_tb",
    "files": ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.v", "tb/finial_cmv_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=markers",
      "+test=phases",
      "+test=registers",
      "+test=run_writes",
      "+test=banks",
      "+test=core_reset",
      "+test=fe_reset",
      "+test=both_resets",
      "+test=fifo_depth",
      "+test=pass_start_push"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/finial_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "cycles_per_pass", "claimed": null},
  "lineage": {"kind": "own", "documents": ["FIPS 197, Advanced Encryption Standard", "Crisan, Control of processing operations in digital measurement systems"]}
}
