# Final views

source [file join [file dirname [info script]] backend_settings.tcl]
set_thread_count $backend_threads
set ::clock_tree_built 1
read_backend_design
set output $::env(STAGE_OUTPUT)

# Check the routed layout once more
global_connect
check_placement
set antennas [check_antennas]
puts "finish: $antennas antenna violations"

# Write the layout and the routed netlist, which leaves the fillers out
write_db $output.odb
write_def $output.def
write_verilog -remove_cells [get_lib_cells $filler_cells] $output.v

# Stream the DEF with the kit's cell and SRAM layouts in KLayout
# The LEF files are given by absolute path, since a technology file would look for them beside the DEF and
# drop every via that it cannot find. Each pin is drawn on the metal's drawing and pin purposes with its label,
# as the layer map says, so extraction sees the pin as metal.
set merge_script [open ${output}_merge.py w]
puts $merge_script {import sys
import klayout.db as db

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lef_files.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = gds_files.split()
config.produce_pins = True
config.produce_lef_pins = True
config.produce_labels = True

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"merge: no top cell {top_name} in {def_file}")

# Every cell that the top places must have come with a layout
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if empty:
    sys.exit(f"merge: cells without a layout: {' '.join(empty)}")
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.delete_cell_rec(index)

layout.write(gds_file)
print(f"merge: wrote {gds_file} with {top.child_instances()} instances and {sum(1 for _ in top.each_child_cell())} cells")
}
close $merge_script

set lef_files [list $tech_lef $cell_lef $macro_lef]
exec klayout -zz -rd def_file=[file normalize $output.def] -rd gds_file=[file normalize $output.gds] \
    -rd top_name=$top -rd map_file=$layer_map -rd lef_files=[join $lef_files] \
    -rd gds_files=[join [list $kit_cell_gds $macro_gds]] -r ${output}_merge.py >@ stdout 2>@ stderr
puts "finish: wrote $output.gds"
