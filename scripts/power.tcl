# Standard-cell power and clock gating

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set lib_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macro_cell RM_IHPSG13_1P_256x64_c2_bm_bist
set_thread_count 4

# Read the layout at the typical corner
read_liberty $lib_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $lib_dir/sg13g2_sram/lib/${macro_cell}_typ_1p20V_25C.lib
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_lef $platform_dir/lef/$macro_cell.lef
read_def $::env(POWER_DEF)

# Write the gate-level netlist that the simulator runs, without physical-only cells
if {$::env(POWER_STEP) eq "netlist"} {
    set physical {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8}
    write_verilog -remove_cells $physical $::env(POWER_NETLIST)
    puts "power: netlist written to $::env(POWER_NETLIST)"
    exit 0
}

# Read the functional constraints
if {$::env(POWER_ROUTED)} {
    set ::clock_tree_built 1
}
read_sdc $::env(POWER_SDC)

# Annotate parasitics, extracted where signoff left them, else estimated from the placement
if {$::env(POWER_SPEF) ne ""} {
    puts "power: parasitics from $::env(POWER_SPEF)"
    read_spef $::env(POWER_SPEF)
} else {
    puts "power: parasitics estimated from the placement"
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# Report each run over its window
foreach run $::env(POWER_RUNS) {
    set vcd [file join $::env(POWER_VCD_DIR) $run.vcd]
    puts "power: activity of $run from $vcd"
    read_vcd -scope power_tb_top/bench/dut $vcd
    report_activity_annotation
    report_power > [file join $::env(POWER_VCD_DIR) $run.power.rpt]
    set groups [sta::design_power [sta::cmd_scene]]
    set total [lindex $groups 3]
    set clock [lindex $groups 15]
    set macro [lindex $groups 19]
    set pad [lindex $groups 23]
    set cells [expr {$total - $macro - $pad}]
    puts [format "POWER run=%s std_cell_mw=%.4f clock_mw=%.4f macro_mw=%.4f total_mw=%.4f" \
              $run [expr {$cells * 1e3}] [expr {$clock * 1e3}] [expr {$macro * 1e3}] [expr {$total * 1e3}]]

    # Write the power of every instance, for the split by unit
    if {[lsearch -exact $::env(POWER_UNIT_RUNS) $run] < 0} {
        continue
    }
    set table [open [file join $::env(POWER_VCD_DIR) $run.instances.tsv] w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach inst [get_cells *] {
        puts $table [join [list [get_full_name $inst] [[$inst cell] name] \
                               {*}[sta::instance_power $inst [sta::cmd_scene]]] "\t"]
    }
    close $table
    puts "power: instance power of $run written"
}

# Trace each flop's clock back to a port: gated when every path passes through a clock gate.
# Buffers, inverters and delay cells pass the clock on, a clock mux passes both of its inputs, and any
# other driver counts as ungated.
proc clock_gated {net} {
    global gated_net
    set name [$net getName]
    if {[info exists gated_net($name)]} {
        return $gated_net($name)
    }
    set gated_net($name) 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set result 0
    if {$master eq "sg13g2_slgcp_1"} {
        set result 1
    } elseif {[string match sg13g2_mux2_* $master]} {
        set result [expr {[clock_gated [[$inst findITerm A0] getNet]] && [clock_gated [[$inst findITerm A1] getNet]]}]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate4sd[123])_[0-9]+$} $master]} {
        set result [clock_gated [[$inst findITerm A] getNet]]
    }
    set gated_net($name) $result
    return $result
}

set flops 0
set gated 0
set ungated_example ""
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_s?df} $master]} {
        continue
    }
    incr flops
    set clock_pin [$inst findITerm CLK]
    set clock_net [$clock_pin getNet]
    if {$clock_net ne "NULL" && [clock_gated $clock_net]} {
        incr gated
    } elseif {$ungated_example eq ""} {
        set ungated_example [$inst getName]
    }
}
puts "GATING flops=$flops gated=$gated ungated_example=$ungated_example"
