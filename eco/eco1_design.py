#!/usr/bin/env python3
"""Point a patched copy's design.json at the copy's own files.

Usage: eco1_design.py DESIGN_JSON COPY_DIR

Sign-off and the flow read design.json's paths from the project's root. The
copy under COPY_DIR holds rtl/, tb/, model/ and tests/; each path into one of
them is rewritten to COPY_DIR/..., and every other path (the specification,
the flow's configuration and constraints) stays as release 1.0 has it.
"""

import json
import sys

COPIED = ("rtl/", "tb/", "model/", "tests/")


def move(path, copy_dir):
    if path.startswith(COPIED):
        return f"{copy_dir}/{path}"
    return path


def main():
    design_json, copy_dir = sys.argv[1], sys.argv[2].rstrip("/")
    with open(design_json) as handle:
        design = json.load(handle)
    design["files"] = [move(p, copy_dir) for p in design["files"]]
    design["inc"] = [move(p, copy_dir) for p in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [move(p, copy_dir) for p in bench[key]]
    design["model"] = move(design["model"], copy_dir)
    with open(design_json, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
