# ============================================================================
# rfe.toml : sign-off configuration of the read front end
# ============================================================================

include = "signoff/rfe.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/rfe/synth.v"
def   = "build/rfe/final.def"
gds   = "build/rfe/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rfe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rfe_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Ports beyond the locked budgets
# ----------------------------------------------------------------------------

# Scan ports carry no traffic in func, but every port keeps a budget there
# so that no input or output is left unconstrained.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 10
