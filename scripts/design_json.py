#!/usr/bin/env python3
# ============================================================================
# design_json.py: writes designs/atc_top.json and designs/atc_bank.json
# ============================================================================
import glob
import json
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent


def sources(folder):
    return sorted(str(path.relative_to(root)) for path in (root / folder).glob("*.sv"))


common = ["rtl/common/atc_pkg.sv"] + [name for name in sources("rtl/common") if not name.endswith("atc_pkg.sv")]
bank = sources("rtl/bank")
top = sources("rtl/top")
bench = ["tb/atc_tb_pkg.sv", "tb/atc_ref_model.sv", "tb/atc_dma_source.sv",
         "tb/atc_link_host.sv", "tb/atc_reg_driver.sv", "tb/atc_tb.sv"]

# Runs of the bench
runs = ["+test=workload", "+test=collide", "+test=credits", "+test=inval",
        "+test=stall", "+test=errors +saturate",
        "+test=reset +verilator+rand+reset+2 +verilator+seed+5", "+test=reset +seed=2",
        "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3",
        "+test=random +seed=23"]

clocks = [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
          {"port": "mgmt_clk", "period_ns": 4.0, "target_ns": 4.0}]
macros = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64"]
lineage = {"kind": "own", "documents": []}

designs = {
    "atc_top": {
        "top": "atc_top", "files": common + bank + top, "inc": [], "clocks": clocks,
        "reset": {"port": "rst_n", "active": "low", "sync": False},
        "more_resets": [{"port": "mgmt_rst_n", "active": "low", "sync": False}],
        "bench": {"top": "atc_tb", "files": bench, "inc": [], "data": [], "seconds": 40,
                  "plusargs": runs},
        "spec": "doc/specification.rst", "model": "tb/atc_ref_model.sv",
        "macros": macros + ["atc_bank"], "platform": "asap7",
        "flow": {"config": "flow/atc_top/config.mk", "sdc": ["constraints/atc_top.func.sdc"]},
        "goal": {"figure": "bench_hits_per_cycle", "claimed": None}, "lineage": lineage,
    },
    "atc_bank": {
        "top": "atc_bank", "files": common + bank, "inc": [], "clocks": clocks[:1],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "bench": {"top": "atc_tb", "files": top + bench, "inc": [], "data": [], "seconds": 40,
                  "instance": "dut.g_bank[0].u_bank", "plusargs": runs},
        "spec": "doc/specification.rst", "model": "tb/atc_ref_model.sv",
        "macros": macros, "platform": "asap7",
        "flow": {"config": "flow/atc_bank/config.mk", "sdc": ["constraints/atc_bank.func.sdc"]},
        "goal": {"figure": None, "claimed": None}, "lineage": lineage,
    },
}

for name, design in designs.items():
    text = json.dumps(design, indent=2) + "\n"
    (root / "designs" / f"{name}.json").write_text(text)
