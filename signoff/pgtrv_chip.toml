# The two-lane part: release 1.1's function with the repair, from a copy of
# the sources that make builds (repair/two_lane.mk), laid out afresh.
include = ["signoff/pgtrv_chip.limits.toml", "signoff/pgtrv_chip.common.toml"]
design = "build/l2/design.json"

# The full-die DRC with the extra rules runs for hours on one core.
patience = 3

# The router's database is not readable by the sign-off's own sessions, so
# the layout comes as DEF.
[vars]
flow = "build/l2/flow"

[files]
synth = "build/l2/synth/pgtrv_chip.v"
def = "$flow/pgtrv_chip.def"
gds = "$flow/pgtrv_chip.gds"

[[fault]]
patch = "tests/faults/ref_data_bit_stuck.patch"
build = "make l2-src"
fails = "bench:run/test=bist"
