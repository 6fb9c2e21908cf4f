#!/usr/bin/env python3
"""Writes designs/lsu_slice.json and designs/veldt_lsu.json from the file lists."""
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent


def file_list(name):
    lines = (root / name).read_text().split()
    return [line for line in lines if not line.startswith(("#", "//"))]


slice_files = file_list("rtl/lsu_slice.f")
top_files = file_list("rtl/veldt_lsu.f")
bench_files = file_list("tb/veldt_lsu.f")
runs = [line.strip() for line in (root / "tb/runs.txt").read_text().splitlines() if line.strip() and not line.startswith("#")]
missing = [name for name in slice_files + top_files + bench_files if not (root / name).exists()]
if missing:
    sys.exit("missing files: " + " ".join(missing))

bench = {"top": "veldt_lsu_tb", "files": bench_files, "inc": [], "data": [], "seconds": 40, "plusargs": runs}
common = {
    "inc": [],
    "spec": "doc/spec.rst",
    "model": "model/lsu_ref_pkg.sv",
    "platform": "asap7",
    "goal": {"figure": "area", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

top = {
    "top": "veldt_lsu",
    "files": top_files,
    "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
               {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}],
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": False}],
    "bench": bench,
    "macros": ["fakeram_256x128", "fakeram7_128x64", "lsu_slice"],
    "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/veldt_lsu.func.sdc"]},
    **common,
}

slice_only = [name for name in top_files if name not in slice_files]
slice_bench = dict(bench, files=slice_only + bench_files, instance="dut.u_slice0")
slice_design = {
    "top": "lsu_slice",
    "files": slice_files,
    "clocks": [{"port": "clk", "period_ns": 0.909, "target_ns": 0.909}],
    "reset": {"port": "rst_n", "active": "low", "sync": True},
    "bench": slice_bench,
    "macros": ["fakeram_256x128", "fakeram7_128x64"],
    "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/lsu_slice.func.sdc"]},
    **common,
}

(root / "designs").mkdir(exist_ok=True)
for name, design in (("veldt_lsu", top), ("lsu_slice", slice_design)):
    path = root / "designs" / f"{name}.json"
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {path.relative_to(root)}")
