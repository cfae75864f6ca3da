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
