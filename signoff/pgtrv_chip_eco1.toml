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

# The ECO keeps the release 1.0 layout: its ports, pin shapes and order,
# outline, every placed cell and the clock tree. The sign-off reads the
# layout only as DEF, so the start is the release 1.0 final DEF, which make
# rebuilds and checks against its recorded checksum.
[frozen]
start = "build/flow/pgtrv_chip.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds two registers to clock leaves near ring_regs, and sweeps the gates, buffers and antenna diodes that only fed the old cones of the changed registers; no other cell of release 1.0 is removed or moved."
# BEGIN exceptions written by eco/eco1_except.py
except = [
  # the new registers, added to a clock leaf
  "u_core.u_ring_regs.late_trip$_DFFE_PN0P_",
  "u_core.u_ring_regs.merge_trip$_DFFE_PN0P_",
  # 219 gates, buffers and antenna diodes of the old cones, swept
  "_37006_",
  "_37008_",
  "_37035_",
  "_37110_",
  "_55286_",
  "_67778_",
  "_67788_",
  "_67950_",
  "_67951_",
  "_67952_",
  "_67953_",
  "_67954_",
  "_67955_",
  "_67957_",
  "_67958_",
  "_67959_",
  "_67960_",
  "_67961_",
  "_67962_",
  "_67963_",
  "_67964_",
  "_67965_",
  "_67966_",
  "_67968_",
  "_67969_",
  "_67971_",
  "_67972_",
  "_67973_",
  "_67974_",
  "_67975_",
  "_67976_",
  "_67977_",
  "_67978_",
  "_67979_",
  "_67980_",
  "_67981_",
  "_67982_",
  "_67983_",
  "_67984_",
  "_67985_",
  "_67986_",
  "_67987_",
  "_67988_",
  "_67989_",
  "_67990_",
  "_67991_",
  "_67992_",
  "_67993_",
  "_67994_",
  "_67995_",
  "_67997_",
  "_67998_",
  "_68000_",
  "_68002_",
  "_68003_",
  "_68004_",
  "_68005_",
  "_68006_",
  "_68007_",
  "_68008_",
  "_68009_",
  "_68010_",
  "_68011_",
  "_68012_",
  "_68013_",
  "_68014_",
  "_68015_",
  "_68016_",
  "_68017_",
  "_68018_",
  "_68019_",
  "_68020_",
  "_68021_",
  "_68022_",
  "_68023_",
  "_68024_",
  "_68025_",
  "_68026_",
  "_68027_",
  "_68028_",
  "_68029_",
  "_68030_",
  "_68031_",
  "_68032_",
  "_68033_",
  "_68034_",
  "_68035_",
  "_68036_",
  "_68037_",
  "_68038_",
  "_68039_",
  "_68040_",
  "_68041_",
  "_68042_",
  "_68043_",
  "_68044_",
  "_68045_",
  "_68046_",
  "_68047_",
  "_68048_",
  "_68049_",
  "_68050_",
  "_68051_",
  "_68054_",
  "_68055_",
  "_68056_",
  "_68057_",
  "_68058_",
  "_68059_",
  "_68060_",
  "_68061_",
  "_68156_",
  "_68157_",
  "_68159_",
  "_68160_",
  "_68162_",
  "_68163_",
  "_68164_",
  "_68165_",
  "_68166_",
  "_68167_",
  "_68168_",
  "_68169_",
  "_68173_",
  "_68174_",
  "_68175_",
  "_68176_",
  "_68177_",
  "_68178_",
  "_68179_",
  "_68180_",
  "_68181_",
  "_68182_",
  "_68183_",
  "_68184_",
  "_68185_",
  "_68186_",
  "_68187_",
  "_68188_",
  "_68189_",
  "_68190_",
  "_68191_",
  "_68192_",
  "_68193_",
  "_68194_",
  "_68195_",
  "_68197_",
  "_68198_",
  "_68200_",
  "_68201_",
  "_68202_",
  "_68204_",
  "_68205_",
  "_68206_",
  "_68207_",
  "_68208_",
  "_68209_",
  "_68210_",
  "_68211_",
  "_68212_",
  "_68213_",
  "_68214_",
  "_68215_",
  "_68216_",
  "_68217_",
  "_68218_",
  "_68219_",
  "_68220_",
  "_68221_",
  "_68222_",
  "_68223_",
  "_68224_",
  "_68225_",
  "_68226_",
  "_68227_",
  "_68228_",
  "_68229_",
  "_68230_",
  "_68231_",
  "_68232_",
  "_68233_",
  "_69823_",
  "_69824_",
  "_69825_",
  "_70531_",
  "_70532_",
  "_70533_",
  "_70534_",
  "_70536_",
  "load_slew13770",
  "rebuffer10060",
  "rebuffer10061",
  "rebuffer10070",
  "rebuffer13930",
  "rebuffer13939",
  "rebuffer13953",
  "rebuffer13959",
  "rebuffer13965",
  "rebuffer13971",
  "rebuffer13974",
  "rebuffer13978",
  "rebuffer13990",
  "rebuffer13995",
  "rebuffer14009",
  "rebuffer14012",
  "rebuffer3431",
  "rebuffer5294",
  "rebuffer5514",
  "rebuffer5515",
  "rebuffer5516",
  "rebuffer5519",
  "rebuffer5520",
  "rebuffer5684",
  "rebuffer5685",
  "rebuffer5686",
  "rebuffer5731",
  "rebuffer5733",
  "rebuffer9510",
  "rebuffer9888",
]
# END exceptions

# GOALS OF THE ECO
# No cell of release 1.0 moves. The patch adds 470 gates and 2 registers
# (eco/eco1_cones.py on the patched netlist), and repair adds buffers and
# sizes: the ECO layout added 584 cells. It routed 1,095 nets again by the
# stage's own count (nets whose pins changed), and the frozen check counts
# 2,165, since the router also reroutes neighbours of the touched nets. The
# ceilings leave 25% over those figures.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 730

[[goal]]
figure = "nets_rerouted"
max = 2700

[[fault]]
patch = "tests/faults/ref_data_bit_stuck.patch"
build = "make eco1-src"
fails = "bench:run/test=bist"
