# ======================================================================
# lucknow_ilv.toml
# Sign-off configuration of the interleaver slice
# ======================================================================

include = "signoff/lucknow_ilv.limits.toml"
design  = "design.json"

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
