include = ["signoff/pgtrv_chip.limits.toml", "signoff/pgtrv_chip.common.toml"]
design = "design.json"

# The full-die DRC with the extra rules runs for hours on one core.
patience = 3

# The router's database is not readable by the sign-off's own sessions, so
# the layout comes as DEF.
[vars]
flow = "build/flow"

[files]
synth = "build/synth/pgtrv_chip.v"
def = "$flow/pgtrv_chip.def"
gds = "$flow/pgtrv_chip.gds"

[[fault]]
patch = "tests/faults/ref_data_bit_stuck.patch"
fails = "bench:run/test=bist"

