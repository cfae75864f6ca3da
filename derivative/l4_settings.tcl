# FLOORPLAN
# Four lanes add one fit lane to each channel, about 40,000 um2 of cells from
# synthesis, so each channel gains 8 rows of the 60.48 um that the side gains.
# The north band holds only ring_link and its reset synchronizer (13,000 um2)
# and the three ring pads' nets, so the macro stack moves up to leave it 120 um.
# The 117 um that this frees goes to the south band, whose 444,000 um2 of link
# cells filled 70% of its 302 um in the trial placement and now fill about 50%,
# the channels being at under 20% already.
#
# The gaps in the middle of the macro rows carry every vertical wire between
# the lanes and the middle band, and the link's hits on their way north. With
# the release's 40 and 120 um, global routing overflowed them by about 1,900
# tracks (1,150 edges) at four lanes, so they widen to 100 and 200 um.
set macro_rows {
  {419.5 {u_ref_2 u_ref_3} up 100.0}
  {260.24 {u_hist_0_b u_hist_1_b} down 200.0}
  {230 {u_hist_0_a u_hist_1_a} up 200.0}
  {260.24 {u_ref_0 u_ref_1} down 100.0}
}
set north_band_min 120.0

# PLACEMENT
# Lanes 2 and 3 read the south reference and count macros, but their nets to
# fit_seq and fit_result outnumber those, and the placer drew both lanes into
# channel N, 2,000 um from the count word (trial placement run record). Each
# pair of lanes is held to the middle of its channel.
set unit_regions {
  {channel_s {u_ref_2 u_ref_3} {u_hist_0_b u_hist_1_b}
    {u_core/g_lane[2].u_fit_lane/ u_core/g_lane[3].u_fit_lane/}}
  {channel_n {u_hist_0_a u_hist_1_a} {u_ref_0 u_ref_1}
    {u_core/g_lane[0].u_fit_lane/ u_core/g_lane[1].u_fit_lane/}}
}

# CLOCK TREE
# Without a bound on a leaf's span the tree builder put a merge tree root
# register of the middle band on one leaf with two histogram write registers
# 300 um away in channel S, for skew on their paths, and its clock pin came
# to 166 ps at the typical corner.
set cts_cluster_diameter 100
