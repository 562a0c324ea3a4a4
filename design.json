{
  "top": "kestrel_dbf",
  "files": [
    "rtl/dbf_clock_gate.v",
    "rtl/dbf_sync.v",
    "rtl/dbf_reset_sync.v",
    "rtl/dbf_sram_2p_512x32.v",
    "rtl/dbf_sram_2p_256x16.v",
    "rtl/dbf_sincos_rom.v",
    "rtl/dbf_sincos.v",
    "rtl/dbf_rotator.v",
    "rtl/dbf_ramp.v",
    "rtl/dbf_in_stage.v",
    "rtl/dbf_align_buffer.v",
    "rtl/dbf_trim_table.v",
    "rtl/dbf_beam_regs.v",
    "rtl/dbf_out_stage.v",
    "rtl/dbf_apb_if.v",
    "rtl/dbf_bist_if.v",
    "rtl/kestrel_dbf.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 8.33, "target_ns": 8.33},
    {"port": "pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "kestrel_dbf_tb",
    "files": ["tb/kestrel_dbf_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases/vectors_stim.mem", "tests/cases/vectors_expect.mem"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=idle", "+test=delays", "+test=commits", "+test=apb", "+test=resets", "+test=bist", "+test=malformed", "+test=bursts", "+test=vectors", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/spec.rst",
  "model": "model/kestrel_dbf.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_msps", "claimed": null},
  "lineage": {"kind": "own", "documents": ["Kestrel-DBF requirements", "Kestrel-DBF architecture", "Kestrel-DBF design review"]}
}
