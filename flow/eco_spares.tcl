# Metal-only change on the spare cells

source [file join [file dirname [info script]] backend_settings.tcl]
set_thread_count $backend_threads
set ::clock_tree_built 1
read_backend_design
set block [ord::get_db_block]
set output $::env(STAGE_OUTPUT)

# Note every cell with its master, place, orientation and status, fillers included
proc cell_list {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return [lsort -index 0 $cells]
}
set start_cells [cell_list]
puts "eco_spares: [llength $start_cells] cells in the base layout"

# Patch commands, as the patch file calls them. Every net whose pins change is noted for routing.
set touched {}
set used {}
set kept_nets {}

proc patch_net {word} {
    lassign $word kind name
    set net [[ord::get_db_block] findNet $name]
    if {$kind eq "base"} {
        if {$net eq "NULL"} {
            error "eco_spares: no net $name in the base layout"
        }
    } elseif {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}

proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        if {[$old isDoNotTouch]} {
            $old setDoNotTouch 0
            dict set ::kept_nets [$old getName] 1
        }
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::touched [$net getName] 1
}

proc eco_feed {name pin word} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        error "eco_spares: no pin $pin on $name"
    }
    move_pin [$inst findITerm $pin] [patch_net $word]
}

proc eco_spare {name cell pins} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco_spares: no spare $name"
    }
    if {[dict exists $::used $name]} {
        error "eco_spares: spare $name is taken twice"
    }
    dict set ::used $name $cell
    $inst setDoNotTouch 0
    foreach {pin word} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco_spares: spare $name has no pin $pin"
        }
        move_pin $iterm [patch_net $word]
    }
}

# Connect the spares, then route the touched nets again over the standing wires
global_route -start_incremental
source $::env(ECO_PATCH)
puts "eco_spares: [dict size $used] spares connected, [dict size $touched] nets touched"
foreach name [dict keys $kept_nets] {
    [$block findNet $name] setDoNotTouch 1
}
set cleared 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "eco_spares: wires of $cleared nets cleared"
global_route -end_incremental
detailed_route -output_drc ${output}_drc.rpt -droute_time_limit $route_time_limit -verbose 1
set report [open ${output}_drc.rpt]
set violations [llength [lsearch -all [split [read $report] "\n"] "*violation type*"]]
close $report
puts "eco_spares: $violations routing violations left"
set antennas [check_antennas -report_file ${output}_antenna.rpt]
puts "eco_spares: $antennas antenna violations"

# Fail where a cell was added, removed, moved or changed
set end_cells [cell_list]
if {$end_cells ne $start_cells} {
    set start_set [dict create]
    foreach cell $start_cells {
        dict set start_set [lindex $cell 0] $cell
    }
    set differences 0
    foreach cell $end_cells {
        set name [lindex $cell 0]
        if {![dict exists $start_set $name]} {
            puts "eco_spares: added $cell"
            incr differences
        } elseif {[dict get $start_set $name] ne $cell} {
            puts "eco_spares: changed [dict get $start_set $name] -> $cell"
            incr differences
        }
        dict unset start_set $name
    }
    dict for {name cell} $start_set {
        puts "eco_spares: removed $cell"
        incr differences
    }
    error "eco_spares: $differences cells differ from the base layout"
}
puts "eco_spares: the [llength $end_cells] cells of the base stand unchanged"
if {$violations > 0 || $antennas > 0} {
    error "eco_spares: $violations routing and $antennas antenna violations"
}

write_db $output.odb
write_def $output.def
