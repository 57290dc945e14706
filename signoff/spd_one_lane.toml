# Luzonite-SPD one-lane block, 133 MHz grade: the derivative's layout timed with the core clock at 7.52 ns
include = ["signoff/spd_one_lane.limits.toml", "signoff/spd_common.toml"]
design = "design_one_lane.json"
patience = 3

# The build folder of the layout; a trial layout is judged with -D build=FOLDER
[vars]
build = "build/spd_one_lane"

[files]
synth = "$build/synth/spd_one_lane.v"
def = "$build/final/spd_one_lane.def"
gds = "$build/final/spd_one_lane.gds"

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
