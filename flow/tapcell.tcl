# IHP needs no taps. Rows are cut round each macro's halo, so no cell lands in the keep-out.
lassign $::env(FLOORPLAN_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
