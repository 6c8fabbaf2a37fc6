# Sign-off of pdc at the 160 MHz speed grade: the same layout as signoff/pdc.toml, with the core
# clock at 6.25 ns. Its design file gives the bench that period.
include = ["signoff/pdc160.limits.toml", "signoff/pdc_block.toml"]
design = "design160.json"

# The layout defaults to the routed database. Placement stages can be judged early with
# -D layout=build/pnr/3_place.
[vars]
layout = "build/pnr/final"

[files]
synth = "build/syn/pdc.v"
def = "$layout.def"
gds = "$layout.gds"

# Modes, each with the speed grade that the constraint files read
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { PDC_GRADE = "160" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { PDC_GRADE = "160" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { PDC_GRADE = "160" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { PDC_GRADE = "160" }

# Power allowance of the chip for this block at 160 MHz: release 1.1's power at 133 MHz on the
# same workload and window
[[goal]]
figure = "power_mw"
max = 54.78
