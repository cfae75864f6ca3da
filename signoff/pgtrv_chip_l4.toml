# The ungated four-lane part: the two-lane part's function at four fit lanes,
# from a copy of the sources that make builds (derivative/l4.mk). Its copy is
# the reference of the gated part's proof and its bench runs in CI; its
# layout is no longer a release.
include = ["signoff/pgtrv_chip_l4.limits.toml", "signoff/pgtrv_chip.common.toml"]
design = "build/l4/design.json"

# The full-die DRC with the extra rules runs for hours on one core.
patience = 3

[vars]
flow = "build/l4/flow"

[files]
synth = "build/l4/synth/pgtrv_chip.v"
def = "$flow/pgtrv_chip.def"
gds = "$flow/pgtrv_chip.gds"

[[fault]]
patch = "tests/faults/ref_data_bit_stuck.patch"
build = "make l4-src"
fails = "bench:run/test=bist"
