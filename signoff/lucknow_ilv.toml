# ======================================================================
# lucknow_ilv.toml
# Sign-off configuration of the interleaver slice
# ======================================================================

include = "signoff/lucknow_ilv.limits.toml"
design  = "design.json"

# Tool time-outs times three: the flat netlist has about 90,000 cells.
patience = 3

[files]
synth = "build/lucknow_ilv/synth.v"
odb   = "build/lucknow_ilv/final.odb"
gds   = "build/lucknow_ilv/final.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------
# Ports beyond the locked budgets
# ----------------------------------------------------------------------

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.356]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.300]
output_ns = [0.0, 0.300]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement by flow/scan_insert.tcl"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# The pin reset is asynchronous to clk_core and is taken only by the
# two-flop synchronizer of the reset unit (specification, section 5.3).
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_pin_sync.stage_first_reg"]
reason = "asynchronous pin reset into the two-flop synchronizer of the reset unit"
