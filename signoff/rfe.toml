# ============================================================================
# rfe.toml : sign-off configuration of the read front end
# ============================================================================

# Release 1.0, whose RTL the write-back repair replaced. This configuration
# runs at commit e7d419b and is not used by the build.

include = ["signoff/rfe.limits.toml", "signoff/bumps/$bumps.toml"]
design  = "design.json"
patience = 3

# Bump alignment of the static drop, one of the files in signoff/bumps
[vars]
bumps = "r0_vdd_12.5_12.5"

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

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_core_reset.u_sync.first_stage", "u_ring.u_core_reset_sync.first_stage"]
modes  = ["func"]
reason = "asynchronous reset pin into the core reset synchronizer and the ring side's core-reset flag"

[[crossing]]
scheme = "reset"
from   = ["rst_ring_n"]
to     = ["u_ring_reset.u_sync.first_stage"]
modes  = ["func"]
reason = "asynchronous reset pin into the ring reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.ring_req", "u_context.ring_ack"]
reason = "four-phase handshake: request into clk_core and acknowledge into clk_ring, two flip-flops each"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.request_command", "u_ring.ring_addr", "u_ring.staging", "u_ring.write_word"]
to     = ["u_context.u_request_address.q", "u_context.u_request_data.q"]
reason = "command, address and data are held stable while the request is high and captured after the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_context.ring_rdata"]
to     = ["u_ring.read_buffer"]
reason = "read data is held stable while the acknowledge is high and captured after the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------

# The committed views are those of release 1.1, so signoff/rfe_release.toml
# holds their [[rebuilt]] entries.

# ----------------------------------------------------------------------------
# Power and static drop
# ----------------------------------------------------------------------------

# The feed points of the SoC's bump pads come from signoff/bumps, which
# scripts/power_sources.py writes from the layout's M9 straps for each
# alignment that the integration notes allow (make bumps, make check_bumps).
[power]
mode = "func"
