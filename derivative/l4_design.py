"""Writes the design description of the four-lane derivative's copy.

Usage: l4_design.py DESIGN_JSON PREFIX

Every RTL, bench and model file of DESIGN_JSON is named under PREFIX, and the
bench's runs are the tests that the copy's bench dispatches, each once, so
that a run added to the bench is never left out of sign-off. The result goes
to standard output.
"""
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "eco"))
from eco1_design import moved_design  # noqa: E402

ENV_FILE = "tb/pgtrv_env.sv"


def bench_tests(path):
    with open(path) as handle:
        text = handle.read()
    dispatch = re.search(r"case \(test_name\)(.*?)endcase", text, re.S)
    if dispatch is None:
        sys.exit(f"{path}: no dispatch on test_name")
    names = re.findall(r'^\s*"(\w+)":', dispatch.group(1), re.M)
    if not names or len(names) != len(set(names)):
        sys.exit(f"{path}: no tests, or a test named twice: {names}")
    return names


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, prefix = sys.argv[1], sys.argv[2].rstrip("/")
    with open(path) as handle:
        design = json.load(handle)

    tests = bench_tests(f"{prefix}/{ENV_FILE}")
    listed = [re.fullmatch(r"\+test=(\w+)", run) for run in design["bench"]["plusargs"]]
    if None in listed or sorted(m.group(1) for m in listed) != sorted(tests):
        sys.exit(f"{path}: runs {design['bench']['plusargs']} are not the bench's tests {tests}")

    design = moved_design(design, prefix)
    design["bench"]["plusargs"] = [f"+test={name}" for name in tests]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
