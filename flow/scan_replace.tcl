# SCAN FLOPS
# Swap the flops for scan flops now: scan_replace fails on this kit once the power grid exists.
# The chains are stitched after global placement.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace
