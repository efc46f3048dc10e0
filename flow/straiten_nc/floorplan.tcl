# SCAN FLOPS
# scan_replace crashes on this kit once the power grid exists, so the flops
# are swapped here, ahead of the grid.
scan_replace
