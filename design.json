{
  "top": "vrd",
  "files": [
    "rtl/vrd_pkg.sv",
    "rtl/vrd_sync.sv",
    "rtl/vrd_clock_gate.sv",
    "rtl/vrd_mbist_collar.sv",
    "rtl/vrd_sram_256x128.sv",
    "rtl/vrd_sram_128x64_2p.sv",
    "rtl/vrd_derand.sv",
    "rtl/vrd_sym_in.sv",
    "rtl/vrd_sym_store.sv",
    "rtl/vrd_acs.sv",
    "rtl/vrd_traceback.sv",
    "rtl/vrd_engine.sv",
    "rtl/vrd_mask_store.sv",
    "rtl/vrd_dec_store.sv",
    "rtl/vrd_rs_syndrome.sv",
    "rtl/vrd_rs_keyeq.sv",
    "rtl/vrd_rs_chien.sv",
    "rtl/vrd_rs_forney.sv",
    "rtl/vrd_rs_ctrl.sv",
    "rtl/vrd_pin_builder.sv",
    "rtl/vrd_pass_ctrl.sv",
    "rtl/vrd_out.sv",
    "rtl/vrd_regs.sv",
    "rtl/vrd_tap.sv",
    "rtl/vrd_mbist_ctrl.sv",
    "rtl/vrd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ctrl_clk", "period_ns": 2.222, "target_ns": 2.222},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "ctrl_rst_n", "active": "low", "sync": true},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {"top": "vrd_tb", "files": ["tb/vrd_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 20, "plusargs": ["+test=workload", "+test=depths", "+test=limit1", "+test=backpressure +seed=1", "+test=backpressure +seed=2", "+test=events", "+test=resets", "+test=registers", "+test=bist", "+test=bist_fault +sram_fault=u_macro", "+test=redecode", "+test=clusters"]},
  "spec": "doc/spec.rst",
  "model": "model/vrd_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_pass_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": ["CCSDS TM Synchronization and Channel Coding (Blue Book)", "IEEE 1149.1 Standard Test Access Port and Boundary-Scan Architecture"]}
}
