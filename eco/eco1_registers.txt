# Registers whose next state ECO 1 changes, from the RTL patch. The
# equivalence of the finished layout with the patched RTL's netlist proves
# that no other register changed.
# ILK_CFG[12] LATE_TRIP and ILK_CFG[13] MERGE_TRIP, new
u_core/u_ring_regs/late_trip$_DFFE_PN0P_
u_core/u_ring_regs/merge_trip$_DFFE_PN0P_
# the swap trip clears armed; ARM writes are refused while a swap waits
u_core/u_ring_regs/armed$_DFFE_PN0P_
# the refusal sets FLAGS.REFUSED and answers with the refused code
u_core/u_ring_regs/flags[8]$_DFF_PN0_
u_core/u_ring_regs/ack_ok$_DFFE_PN0P_
# read data: ID version 0x02 (bits 9:8) and ILK_CFG bits 13:12
u_core/u_ring_regs/ack_data[8]$_DFFE_PN0P_
u_core/u_ring_regs/ack_data[9]$_DFFE_PN0P_
u_core/u_ring_regs/ack_data[12]$_DFFE_PN0P_
u_core/u_ring_regs/ack_data[13]$_DFFE_PN0P_
