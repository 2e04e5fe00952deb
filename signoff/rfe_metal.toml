# ============================================================================
# rfe_metal.toml : sign-off of the metal ECO step (RS-9)
# ============================================================================

# The first ECO step of release 1.1, on release 1.0's layout. This
# configuration runs at commit e7d419b and is not used by the build.

include = ["signoff/rfe.limits.toml", "signoff/bumps/$bumps.toml"]
name    = "rfe-metal"
design  = "build/eco/metal/src/design.json"
patience = 3

# Bump alignment of the static drop, one of the files in signoff/bumps
[vars]
bumps = "r0_vdd_12.5_12.5"

[files]
synth = "build/eco/metal/synth.v"
def   = "build/eco/metal/final.def"
gds   = "build/eco/metal/final.gds"

# ----------------------------------------------------------------------------
# Frozen against release 1.0
# ----------------------------------------------------------------------------

# The metal step reconnects spare cells and existing pins only, so every
# cell, fill included, stays where release 1.0 placed it.
[frozen]
start  = "build/rfe/final.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "RS-9 is made in metal on the layout of release 1.0"

# Targets of the metal step, from the plan of the change: four spare cells
# change their connections and none is added, removed or moved. The router
# may move wires of neighbouring nets as well.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 60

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
# Power and static drop
# ----------------------------------------------------------------------------

# The feed points of the SoC's bump pads come from signoff/bumps, which
# scripts/power_sources.py writes from the layout's M9 straps for each
# alignment that the integration notes allow (make bumps, make check_bumps).
[power]
mode = "func"
