{
  "top": "puli_csa",
  "files": ["rtl/csa_sync.v", "rtl/csa_reset_sync.v", "rtl/csa_clock_gate.v", "rtl/csa_clock_mux.v", "rtl/csa_sram_256x32.v",
            "rtl/grid_sram.v", "rtl/grid_queue.v", "rtl/grid_rmw.v", "rtl/grid_drain.v", "rtl/grid_init.v", "rtl/puli_grid.v",
            "rtl/csa_rec_fifo.v", "rtl/csa_flush_marks.v", "rtl/csa_gain.v", "rtl/csa_dispatch.v", "rtl/csa_drain_merge.v", "rtl/csa_encoder.v",
            "rtl/csa_fire.v", "rtl/csa_ahb_slave.v", "rtl/csa_reg_bridge.v", "rtl/csa_regs.v", "rtl/csa_clock_enable.v",
            "rtl/puli_csa.v"],
  "inc": ["rtl"],
  "clocks": [{"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333},
             {"port": "clk_acq", "period_ns": 10.0, "target_ns": 10.0},
             {"port": "clk_fab", "period_ns": 20.0, "target_ns": 20.0},
             {"port": "clk_scan", "period_ns": 40.0, "target_ns": 40.0}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_acq_n", "active": "low", "sync": false},
                  {"port": "rst_fab_n", "active": "low", "sync": true}],
  "bench": {"top": "puli_csa_tb", "files": ["tb/puli_csa_tb.sv"], "inc": ["tb"],
            "data": ["tests/cases/csa_c64.rec", "tests/cases/csa_c64.gain", "tests/cases/csa_c64.drain",
                     "tests/cases/csa_c16.rec", "tests/cases/csa_c16.gain", "tests/cases/csa_c16.drain",
                     "tests/cases/csa_c5.rec", "tests/cases/csa_c5.gain", "tests/cases/csa_c5.drain"],
            "seconds": 25,
            "plusargs": ["+test=workload", "+test=rate16", "+test=rate5", "+test=registers", "+test=encoder", "+test=rows",
                         "+test=resets +seed=1", "+test=resets +seed=4",
                         "+test=crossings +seed=2", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3"]},
  "spec": "doc/interface.rst",
  "model": "model/puli_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "puli_grid"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/puli_csa/config.mk", "sdc": ["constraints/puli_csa_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
