# Scan flops in place of plain flops
# This runs before the power grid is built, since scan_replace crashes on a built grid. The chains are stitched
# after global placement (scan_stitch.tcl).
scan_replace
