{
  "top": "fmi",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_reg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fmi_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": []
  },
  "spec": "doc/specification.rst",
  "model": "model/fmi_ref.py",
  "macros": ["fakeram7_64x256", "fakeram7_64x28", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.mk", "sdc": ["constraints/fmi_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
