# Design file, layout and modes of pdc at 133 MHz, which every configuration of that grade includes
design = "design.json"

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
vars = { PDC_GRADE = "133" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { PDC_GRADE = "133" }

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]
vars = { PDC_GRADE = "133" }

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]
vars = { PDC_GRADE = "133" }
