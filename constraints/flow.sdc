# Constraints of the flow: the functional mode with scan_en left free, so that placement, the tree and the
# repairs time the shift paths from each scan flop to the next, against core_clk, and repair their hold.
# Sign-off reads the functional, shift and BIST modes from their own files.
set ::hmf_scan_free 1
source constraints/func.sdc
