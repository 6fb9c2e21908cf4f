#!/usr/bin/env python3
"""Writes designs/lsu_slice_revb.json and designs/veldt_lsu_revb.json from revision A's descriptions.

Revision B's RTL is the copy that make revb-rtl patches, and its bench is compiled with REVISION_B.
"""
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
copy = "build/revb/"


def patched(name):
    return copy + name if name.startswith("rtl/") else name


for level in ("lsu_slice", "veldt_lsu"):
    design = json.loads((root / "designs" / f"{level}.json").read_text())
    design["files"] = [patched(name) for name in design["files"]]
    design["bench"]["files"] = [patched(name) for name in design["bench"]["files"]]
    design["bench"]["defines"] = ["REVISION_B"]
    missing = [name for name in design["files"] + design["bench"]["files"] if not (root / name).exists()]
    if missing:
        sys.exit("missing files (run make revb-rtl): " + " ".join(missing))
    path = root / "designs" / f"{level}_revb.json"
    path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"wrote {path.relative_to(root)}")
