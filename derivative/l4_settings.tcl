# FLOORPLAN
# Four lanes add one fit lane to each channel, about 40,000 um2 of cells from
# synthesis, and change the other bands by under 1%. The two channels therefore
# share the 60.48 um that the side gains (8 rows each), and the other bands keep
# their release heights.
set macro_rows {
  {300 {u_ref_2 u_ref_3} up 40.0}
  {260.24 {u_hist_0_b u_hist_1_b} down 120.0}
  {230 {u_hist_0_a u_hist_1_a} up 120.0}
  {260.24 {u_ref_0 u_ref_1} down 40.0}
}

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
