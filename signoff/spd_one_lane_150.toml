# Luzonite-SPD one-lane block, 150 MHz grade: the derivative's layout timed with the core clock at 6.66 ns, the period it is built for
include = ["signoff/spd_one_lane_150.limits.toml", "signoff/spd_common.toml"]
design = "design_one_lane_150.json"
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
vars = { SPD_CORE_PERIOD = "6.66" }

[[mode]]
name = "shift"
sdc = ["constraints/spd_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/spd_mbist.sdc"]
vars = { SPD_CORE_PERIOD = "6.66" }

[[mode]]
name = "capture"
sdc = ["constraints/spd_capture.sdc"]
