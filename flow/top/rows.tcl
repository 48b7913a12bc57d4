# Rows stop 6 sites short of either side of a lane or bank, so that no cell sits against a
# macro's edge pins. TOP_ROW_HALO_Y also takes out the rows that touch a macro's top or bottom
# edge: a bank's pin edge carries Metal1 within 0.2 um of its outline, which the cells' rails
# and the Metal1 followpins of an abutting row reach.
cut_rows -halo_width_x 2.88 -halo_width_y $::env(TOP_ROW_HALO_Y)
