# Synthesis of a metal-only patch onto the kinds of spare cells

set top     $::env(PATCH_TOP)
set source  $::env(PATCH_SOURCE)
set out     $::env(PATCH_OUT)
set kinds   $::env(PATCH_CELLS)

set_thread_count 1

foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Bar every cell but the kinds that the spare groups hold
set barred {}
foreach cell [get_lib_cells *] {
    set name [get_name $cell]
    if {[lsearch -exact $kinds $name] < 0} {
        lappend barred $name
    }
}
set_dont_use $barred
puts "synth_patch: [llength $kinds] cell kinds free, [llength $barred] barred"

read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
    read_lef -library $lef
}

# Keep the registers under their names and polarity, as in the block's synthesis
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top $source
link_design
synthesize -goal area
write_netlist -flat $out
