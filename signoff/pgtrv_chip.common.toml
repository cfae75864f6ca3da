# The parts of the sign-off configuration that the two-lane part (pgtrv_chip)
# and the four-lane parts share: libraries, corners, modes, clocks, ports,
# crossings and scan.

# The layout is built on the PDK's own LEF files. The flow platform's copies
# name the TopVia rules differently, lack the TopMetal2 spacing table and
# the pad corner site, and a DEF that uses them cannot be read with those.
[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/pgtrv_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pgtrv_chip.shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pgtrv_chip.bist.sdc"]

# BOUNDS

# The interlock's 10 ns is the longest bound on a crossing or asynchronous port.
[timing]
max_delay_ns = 10.0

# CLOCKS AND PORTS

# The beat registers of the result port run on the divided clock behind
# their test clock mux, with the forwarded clock's period and margins.
[[timing.clock]]
name = "res_beat_clk"
modes = ["func", "bist"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.522]

# In scan shift the tester drives every input 5 to 10 ns after the rising
# edge of clk at its pin and strobes the outputs 10 ns before the next one.
[[timing.port]]
name = ["lnk_d*", "lnk_frame", "lnk_rf", "ring_in", "scan_en"]
modes = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = ["res_d*", "res_frame", "res_clk", "ring_out"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["spot"]
reason = "The spot strobe is asynchronous and enters hist_bank through sync_cell."

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_link_rx/frame_toggle"]
reason = "The link frame toggle flips once per frame and enters link_capture through sync_cell."

[[crossing]]
scheme = "qualified"
from = ["u_core/u_link_rx/frame_word"]
reason = "The frame holding register loads with the toggle and is held for a whole frame. link_capture reads it only after the synchronized toggle."

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_ring_link/req_toggle", "u_core/u_ring_link/err_toggle"]
reason = "The ring request and frame error toggles enter ring_regs through sync_cell."

[[crossing]]
scheme = "qualified"
from = ["u_core/u_ring_link/held_frame"]
reason = "The request frame loads with the request toggle and is held until the acknowledge. ring_regs reads it only after the synchronized toggle."

[[crossing]]
scheme = "synchroniser"
from = ["u_core/u_ring_regs/ack_toggle"]
reason = "The acknowledge toggle enters ring_link through sync_cell."

[[crossing]]
scheme = "qualified"
from = ["u_core/u_ring_regs/ack_ok", "u_core/u_ring_regs/ack_data"]
reason = "The acknowledge status and read data load with the acknowledge toggle and are held until the next request. ring_link reads them only after the synchronized toggle."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In test clocking every flip-flop reset follows rst_n through the reset_sync bypass, so that a shifted pattern never resets part of a chain. The tester holds rst_n high while it shifts."

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_core/u_ring_regs/link_soft_q"]
modes = ["func", "bist"]
reason = "rst_n and the link soft reset assert the reset synchronizers of each clock at once and are released on two edges of that clock."

# SCAN

[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "The flip-flops are swapped for scan flip-flops after the floorplan and stitched after global placement, with a scan_en mux ahead of each res_d pad. scan_en is 0 in functional operation."

# PADS

[[timing.macro_pin]]
name = ["u_pad_ring_out/pad", "u_pad_res_clk/pad", "u_pad_res_d_*/pad", "u_pad_res_frame/pad", "u_pad_interlock/pad"]
reason = "The 10 pF board load lies beyond the output pad's Liberty limit of 2.1 pF but within its delay tables, which reach 15 pF."
