include = "signoff/hailsham_mf.limits.toml"
design = "design.json"
# A flat block of 62,000 cells and a 3 mm die: every tool gets four times its usual time.
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/hailsham_mf/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/hailsham_mf/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/hailsham_mf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight chains are stitched after global placement; in the RTL scan_in is unread and scan_out is held low"
