# ----------------------------------------------------------------------------
# dpd_top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = "signoff/dpd_top.limits.toml"
design  = "designs/dpd_top.json"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["flow/constraints/dpd_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/dpd_top.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# ============================================================================
# Scan, added after synthesis
# ============================================================================
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
