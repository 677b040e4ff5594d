# ============================================================================
# kimzeyite_ing.toml : sign-off configuration of the flat block
# ============================================================================

include = "signoff/kimzeyite_ing.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/kimzeyite_ing/results/1_synth.v"
odb   = "build/kimzeyite_ing/results/6_final.odb"
gds   = "build/kimzeyite_ing/results/6_final.gds"

# ---------------------------------------------------------------- macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/kimzeyite_ing_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kimzeyite_ing_shift.sdc"]
