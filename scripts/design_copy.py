#!/usr/bin/env python3
"""Prints a design file whose design and bench sources are read from another folder, with only the named cases.

usage: design_copy.py DESIGN FROM TO CASE...
Every source path under FROM is read under TO instead, and the bench plays one run for each named case.
"""

import json
import sys


def main():
    design_path, source, target, *cases = sys.argv[1:]
    if not cases:
        sys.exit("design_copy: name at least one case")
    design = json.load(open(design_path))
    prefix = source.rstrip("/") + "/"

    def moved(path):
        return target.rstrip("/") + "/" + path[len(prefix):] if path.startswith(prefix) else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    if not any(path.startswith(target) for path in design["files"]):
        sys.exit(f"design_copy: no source of {design_path} lies under {source}")
    design["bench"]["plusargs"] = [f"+test={case}" for case in cases]
    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
