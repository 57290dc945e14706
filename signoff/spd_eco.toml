# Luzonite-SPD with the band mask made as a metal-only ECO, 133 MHz grade: the changed layout against the base
include = ["signoff/spd.limits.toml", "signoff/spd_common.toml"]
design = "eco/design_eco.json"
patience = 3

# Build folders of the base and of the changed layout; trial layouts are judged with -D
[vars]
build = "build/spd"
eco_build = "build/spd_eco"

# The patched copy's netlist, which equiv and rtl compare with the changed layout
[files]
synth = "$eco_build/synth/spd.v"
def = "$eco_build/final/spd.def"
gds = "$eco_build/final/spd.gds"

# The base layers, pins and outline of the base's final layout are kept: only the metal changes
[frozen]
start = "$build/final/spd.def"
keep = ["ports", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "the change is made in the metal layers on the base's spare cells, after the base layers are taped out"

# The ECO's own targets: no cell added, removed, resized or moved, and the rerouting kept to the patch
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 600

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The at-speed modes take this grade's core period; the test modes run at 40 ns in both grades
[[mode]]
name = "func"
sdc = ["constraints/spd_func.sdc"]
vars = { SPD_CORE_PERIOD = "7.52" }

[[mode]]
name = "shift"
sdc = ["constraints/spd_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/spd_mbist.sdc"]
vars = { SPD_CORE_PERIOD = "7.52" }

[[mode]]
name = "capture"
sdc = ["constraints/spd_capture.sdc"]
