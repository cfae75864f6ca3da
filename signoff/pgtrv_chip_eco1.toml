# Release 1.1: ECO 1 (interlock on late and merged spots) on the routed
# release 1.0 layout. The limits are the locked ones; the ECO adds a frozen
# table against the release 1.0 layout and its own goals.
include = ["signoff/pgtrv_chip.limits.toml", "signoff/pgtrv_chip.common.toml"]
design = "build/eco1/design.json"

# The full-die DRC with the extra rules runs for hours on one core.
patience = 3

[vars]
flow = "build/eco1/flow"

# The netlist is the patched RTL through the released synthesis script.
[files]
synth = "build/eco1/synth/pgtrv_chip.v"
def = "$flow/pgtrv_chip.def"
gds = "$flow/pgtrv_chip.gds"

[frozen]
start = "build/flow/pgtrv_chip.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "draft"

[[goal]]
figure = "cells_moved"
max = 0

[[fault]]
patch = "tests/faults/ref_data_bit_stuck.patch"
build = "make eco1-src"
fails = "bench:run/test=bist"
