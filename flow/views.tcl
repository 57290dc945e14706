# Block views

source [file join [file dirname [info script]] backend_settings.tcl]
set_thread_count $thread_count
set ::clock_tree_built 1
set view $::env(VIEW)
set output $::env(VIEW_OUTPUT)
set work $::env(VIEW_WORK)
file mkdir $work

# Libraries of one corner only, so that every delay in the session is that corner's
set corner_libs {
    slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C}
    typ_1p20V_25C {sg13g2_stdcell_typ_1p20V_25C RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C}
    fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C}
}

# Port groups of the model comparison, without the clocks, resets and mode ports
set port_groups {phase phase_* spur spur_* mbist mbist_* cfg cfg_* scan scan_*}
set ungrouped [concat $mode_ports clk cfg_clk rst_n cfg_rst_n]

# Report the worst path of each port group for each clock, as JSON files named PREFIX_GROUP_KIND_CHECK_CLOCK
# Every input and output delay of a group is set to 0 against its clocks first, so the reported
# arrival, clock latency and check margin give the group's setup, hold and clock-to-output times.
# With own_clocks the clocks are those of the group's delays in the block, else every clock.
proc report_port_groups {prefix own_clocks} {
    foreach {group pattern} $::port_groups {
        set inputs {}
        set outputs {}
        set names {}
        foreach port [get_ports $pattern] {
            if {[get_full_name $port] in $::ungrouped} {
                continue
            }
            if {[get_property $port direction] eq "input"} {
                lappend inputs $port
            } else {
                lappend outputs $port
            }
            foreach clock [get_property $port clock_domains] {
                if {[get_full_name $clock] ni $names} {
                    lappend names [get_full_name $clock]
                }
            }
        }
        set clocks [expr {$own_clocks ? [get_clocks -quiet $names] : [all_clocks]}]
        foreach {kind ports} [list inputs $inputs outputs $outputs] {
            if {![llength $ports]} {
                continue
            }
            set add {}
            foreach clock $clocks {
                if {$kind eq "inputs"} {
                    set_input_delay 0 -clock $clock {*}$add $ports
                } else {
                    set_output_delay 0 -clock $clock {*}$add $ports
                }
                set add -add_delay
            }
            foreach clock $clocks {
                foreach check {max min} {
                    set file ${prefix}_${group}_${kind}_${check}_[get_full_name $clock].json
                    if {$kind eq "inputs"} {
                        report_checks -from $ports -to $clock -path_delay $check -format json > $file
                    } else {
                        report_checks -from $clock -to $ports -path_delay $check -format json > $file
                    }
                }
            }
        }
    }
}

# Read the final layout with one corner's libraries, from the DEF as sign-off reads it
# The database keeps the via resistance of the platform's RC script, a tenth of the technology LEF's, which
# the layout stages source for their estimates. The DEF brings the LEF's value of each cut, as sign-off has it.
if {$view ne "model_check"} {
    set corner $::env(VIEW_CORNER)
    read_lef $tech_lef
    read_lef $cell_lef
    read_lef $macro_lef
    foreach name [dict get $corner_libs $corner] {
        read_liberty $platform_dir/lib/$name.lib
    }
    read_def $::env(STAGE_INPUT).def
}

switch $view {
    abstract {
        # Write the abstract and the routed netlist without fillers
        write_abstract_lef -bloat_occupied_layers $output.lef
        write_verilog -remove_cells [get_lib_cells $filler_cells] $output.v
        puts "views: wrote $output.lef and $output.v"
    }

    parasitics {
        # Extract the routed wires once with the kit's nominal rules, in OpenROAD's extractor
        # The layout tool's own extractor gave 1.7% more capacitance over all nets (7.2% on the median net)
        # than the sign-off extraction of the same DEF, and 0.085 ns less setup slack. OpenROAD's, with the
        # rules' first model as the process corner, gives the sign-off extraction exactly.
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rcx_rules
        write_spef $work/nominal.spef

        # Write each corner's copy with its capacitance unit scaled, as sign-off scales its corners
        set spef_dir [file dirname $output]
        foreach {name scale} $::env(VIEW_CAP_SCALES) {
            set nominal [open $work/nominal.spef]
            set scaled [open $spef_dir/${top}_$name.spef w]
            set found 0
            while {[gets $nominal line] >= 0} {
                if {[regexp {^\*C_UNIT 1 PF$} $line]} {
                    puts $scaled "*C_UNIT $scale PF"
                    set found 1
                    break
                }
                puts $scaled $line
            }
            fcopy $nominal $scaled
            close $nominal
            close $scaled
            if {!$found} {
                error "views: no line '*C_UNIT 1 PF' in $work/nominal.spef"
            }
            puts "views: wrote $spef_dir/${top}_$name.spef with *C_UNIT $scale PF"
        }
        file delete $work/nominal.spef
    }

    model {
        read_spef $::env(VIEW_SPEF)

        # Copy the mode's constraints without port drivers
        # The driver at a port, the clock ports included, would count into every arc of the model, and the
        # chip's own drivers take its place, so the lines that set it are left out of this copy.
        set mode $::env(VIEW_MODE)
        set sdc_dir $work/constraints
        file mkdir $sdc_dir
        file copy -force constraints/spd_$mode.sdc $sdc_dir/spd_$mode.sdc
        set source_file [open constraints/spd_common.sdc]
        set lines [split [read $source_file] "\n"]
        close $source_file
        set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
        set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\s}]
        if {![llength $drivers]} {
            error "views: no set_driving_cell line found in constraints/spd_common.sdc"
        }
        set copy_file [open $sdc_dir/spd_common.sdc w]
        puts -nonewline $copy_file [join $kept "\n"]
        close $copy_file
        read_sdc $sdc_dir/spd_$mode.sdc
        report_checks -path_delay max -digits 3 -format end -group_path_count 3
        report_checks -path_delay min -digits 3 -format end -group_path_count 3
        report_worst_slack -max -digits 3
        report_worst_slack -min -digits 3

        # Write the timing model of this mode and corner
        write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $output.lib
        puts "views: wrote $output.lib"

        # Time the ports flat as the model was written, then with the drivers back on every input
        report_port_groups $work/flat 1
        foreach line $drivers {
            uplevel #0 $line
        }
        report_port_groups $work/flat_driven 1

        # Write the chip's constraints for reading the model back: the derates and loads of this mode
        # The model's delay arcs carry no derate, which the chip's own derate supplies, while its
        # checks already hold it.
        set chip_file [open $work/chip.sdc w]
        foreach line [lsearch -all -inline -regexp $kept {^\s*(set_timing_derate|set_load)\s}] {
            puts $chip_file [string trim $line]
        }
        close $chip_file
        puts "views: timed the port groups flat into $work"
    }

    model_check {
        # Link the model alone under a top that passes every port straight through
        read_liberty $::env(VIEW_MODEL)
        set netlist_file [open $::env(VIEW_NETLIST)]
        set names {}
        set body {}
        while {[gets $netlist_file line] >= 0 && ![regexp {^\s*(wire|assign|endmodule)\M} $line]} {
            if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line match direction range name]} {
                lappend names $name
                append body " $direction $range$name;\n"
            }
        }
        close $netlist_file
        set wrapper_file [open $work/${top}_model_top.v w]
        puts $wrapper_file "module ${top}_model_top ([join $names {, }]);"
        puts -nonewline $wrapper_file $body
        puts $wrapper_file " $top u_block ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
        puts $wrapper_file "endmodule"
        close $wrapper_file
        read_verilog $work/${top}_model_top.v
        link_design ${top}_model_top

        # Clock every clock pin of the model at one period, so that each arc is timed from edge 0
        # whichever clock launches the path.
        set model_file [open $::env(VIEW_MODEL)]
        set clock_pins [regexp -all -inline {pin\("(\w+)"\)\s*\{\s*direction : input;\s*clock : true;} [read $model_file]]
        close $model_file
        if {![llength $clock_pins]} {
            error "views: no clock pin in $::env(VIEW_MODEL)"
        }
        foreach {match name} $clock_pins {
            create_clock -name $name -period 100 [get_ports $name]
        }
        set_propagated_clock [all_clocks]
        read_sdc $::env(VIEW_CHIP_SDC)

        report_port_groups $work/model 0
        set list_file [open $output.txt w]
        puts $list_file [join [lsort [glob $work/model_*.json]] "\n"]
        close $list_file
        puts "views: timed the port groups of $::env(VIEW_MODEL) into $work"
    }

    slack {
        # Time the mode as signed off, drivers included, on the delivered parasitics
        read_spef $::env(VIEW_SPEF)
        read_sdc $::env(VIEW_SDC)
        report_checks -path_delay max -digits 3 -format end -group_path_count 3
        report_checks -path_delay min -digits 3 -format end -group_path_count 3
        set slack_file [open $output.txt w]
        puts $slack_file [format "setup_slack_ns %.4f" [worst_slack -max]]
        puts $slack_file [format "hold_slack_ns %.4f" [worst_slack -min]]
        close $slack_file
        puts "views: wrote $output.txt"
    }

    constraints {
        # Read one mode's constraints on the slow corner's parasitics and write them as the timer holds them
        read_spef $::env(VIEW_SPEF)
        read_sdc $::env(VIEW_SDC)
        write_sdc -digits 4 $output.sdc
        puts "views: wrote $output.sdc"
    }

    default {
        error "views: unknown view $view"
    }
}
