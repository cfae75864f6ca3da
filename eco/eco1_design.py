"""Writes the design description of the patched copy of the sources.

Usage: eco1_design.py DESIGN_JSON PREFIX

Every RTL, bench and model file of DESIGN_JSON is named under PREFIX, so that
sign-off reads the patched copy. The result goes to standard output.
"""
import json
import sys


def moved_design(design, prefix):
    def moved(name):
        return f"{prefix}/{name}"

    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    return design


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
    with open(path) as handle:
        design = json.load(handle)
    json.dump(moved_design(design, prefix), sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
