# ----------------------------------------------------------------------------
# dpd_lane.toml : sign-off configuration of the lane partition
# ----------------------------------------------------------------------------
include = "signoff/dpd_lane.limits.toml"
design  = "designs/dpd_lane.json"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["flow/constraints/dpd_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/dpd_lane.shift.sdc"]

# ============================================================================
# Scan, added after synthesis
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
