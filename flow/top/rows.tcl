# Rows stop 6 sites short of either side of a lane or bank, so that no cell sits against a
# macro's edge pins.
cut_rows -halo_width_x 2.88 -halo_width_y 0.0
