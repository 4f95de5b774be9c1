{
  "top": "puli_grid",
  "files": ["rtl/grid_sram.v", "rtl/grid_queue.v", "rtl/grid_rmw.v", "rtl/grid_drain.v", "rtl/grid_init.v", "rtl/puli_grid.v"],
  "inc": ["rtl"],
  "clocks": [{"port": "clk_core", "period_ns": 8.333, "target_ns": 8.333}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {"top": "puli_grid_tb", "files": ["tb/puli_grid_tb.sv"], "inc": ["tb"], "data": ["tests/cases/grid_*"], "seconds": 4,
            "plusargs": ["+test=workload", "+test=forward", "+test=rules", "+test=scan5", "+test=columns", "+test=reopen",
                         "+test=near", "+test=stall", "+test=reset", "+test=random +seed=1", "+test=random +seed=2"]},
  "spec": "doc/interface.rst",
  "model": "model/puli_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/puli_grid/config.mk", "sdc": ["constraints/puli_grid_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
