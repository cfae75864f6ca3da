# The clock-gated four-lane part: release 2.0's function with clock gates on
# the banks that hold in most cycles, from a copy of the sources that make
# builds (derivative/l4_lp.mk).
include = ["signoff/pgtrv_chip_l4_lp.limits.toml", "signoff/pgtrv_chip.common.toml"]
design = "build/l4_lp/design.json"

# The full-die DRC with the extra rules runs for hours on one core.
patience = 3

[vars]
flow = "build/l4_lp/flow"

[files]
synth = "build/l4_lp/synth/pgtrv_chip.v"
def = "$flow/pgtrv_chip.def"
gds = "$flow/pgtrv_chip.gds"

[[fault]]
patch = "tests/faults/ref_data_bit_stuck.patch"
build = "make l4-lp-src"
fails = "bench:run/test=bist"

# The gates are there for power: the part must draw at most 55 mW on the
# workload at the typical corner, against release 2.0's 69.9 mW.
[[goal]]
figure = "power_mw"
max = 55
