# Power of the release 1.2 layout over the whole workload run, for comparison with release 1.1
# Run with --only power. The limits of tpp_eco1 have no power window, so the figure covers the
# table load, the time before release and the traffic, as the figures of releases 1.0 and 1.1 do.
include = "signoff/tpp_eco1.limits.toml"
design = "build/lp/design.json"

[files]
synth = "build/lp/synth/tpp.v"
def = "build/pnr/results/ihp-sg13g2/tpp/lp/6_final.def"
gds = "build/pnr/results/ihp-sg13g2/tpp/lp/6_filled.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/tpp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tpp_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
