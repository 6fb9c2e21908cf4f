#!/usr/bin/env python3
"""Writes the design descriptions of the patched copies from revision A's.

Revision A1's RTL is the copy in build/a1 and revision B's the copy in
build/revb, which make a1-rtl and make revb-rtl patch. Revision B's bench is
compiled with REVISION_B.
"""
import json
import os
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent
revisions = (("a1", "build/a1/", []), ("revb", "build/revb/", ["REVISION_B"]))

for suffix, copy, defines in revisions:
    for level in ("lsu_slice", "veldt_lsu"):
        design = json.loads((root / "designs" / f"{level}.json").read_text())

        def patched(name):
            return copy + name if name.startswith("rtl/") else name

        design["files"] = [patched(name) for name in design["files"]]
        design["bench"]["files"] = [patched(name) for name in design["bench"]["files"]]
        if defines:
            design["bench"]["defines"] = defines
        missing = [name for name in design["files"] + design["bench"]["files"] if not (root / name).exists()]
        if missing:
            sys.exit(f"missing files (run make {suffix}-rtl): " + " ".join(missing))
        # written beside and renamed, since CI may read it from another step
        path = root / "designs" / f"{level}_{suffix}.json"
        temporary = path.with_name(path.name + f".{os.getpid()}")
        temporary.write_text(json.dumps(design, indent=2) + "\n")
        os.replace(temporary, path)
        print(f"wrote {path.relative_to(root)}")
