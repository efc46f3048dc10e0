# The kit has no tap or end cells, so rows are only cut around the macros,
# with a keep-out of MACRO_HALO on every side.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
