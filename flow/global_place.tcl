# Global placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] checks.tcl]
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
read_lef $macro_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT).odb
read_constraints $::env(SPD_SDC)
source $rc_script
set_dont_use $dont_use
set_routing_layers -signal $signal_layer_min-$signal_layer_max

set block [ord::get_db_block]
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# Mark out the areas of the units from the memories, as the block's arrangement has them
source [file join [file dirname [info script]] regions_$macro_arrangement.tcl]

# Guide each unit into its area. Brackets in the patterns are taken as written, so only * and ? are wildcards.
# The areas must not overlap, since the placer spreads each region as a placement of its own.
set members {}
foreach {region_name pattern} $unit_regions {
    if {![info exists group($region_name)]} {
        set region [odb::dbRegion_create $block $region_name]
        $region setRegionType INCLUSIVE
        foreach {x_low y_low x_high y_high} $area($region_name) {
            odb::dbBox_create $region $x_low $y_low $x_high $y_high
        }
        set group($region_name) [odb::dbGroup_create $region $region_name]
        dict set members $region_name 0
    }
    set pattern [string map {[ \\[ ] \\]} $pattern]
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]
                && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
            $group($region_name) addInst $inst
            incr count
        }
    }
    if {!$count} {
        error "global_place: $pattern matches no cell"
    }
    dict incr members $region_name $count
}
set dbu [$block getDbUnitsPerMicron]
dict for {region_name count} $members {
    lassign $area($region_name) x_low y_low x_high y_high
    puts [format "global_place: %s holds %d cells in %.0f x %.0f um" $region_name $count \
        [expr {($x_high - $x_low) / double($dbu)}] [expr {($y_high - $y_low) / double($dbu)}]]
}

# Give each cell of the top level the region of most of its neighbours on nets of a few pins
# The placer keeps a cell out of every region that it is not a member of, so glue left in no region would
# be pushed into the east street, far from what it connects.
set group_of {}
foreach region_group [$block getGroups] {
    dict set group_of [$region_group getName] $region_group
}
for {set pass 0} {$pass < 2} {incr pass} {
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set votes {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK RESET}
                    || [llength [$net getITerms]] > $glue_vote_pins} {
                continue
            }
            foreach other [$net getITerms] {
                set other_group [[$other getInst] getGroup]
                if {$other_group ne "NULL"} {
                    dict incr votes [$other_group getName]
                }
            }
        }
        if {[dict size $votes]} {
            set winner [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            [dict get $group_of $winner] addInst $inst
            dict incr members $winner
        }
    }
}

# Where the areas cover the whole core, give the cells that no vote placed to the default area
if {[info exists unit_region_default]} {
    foreach inst [$block getInsts] {
        if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
            [dict get $group_of $unit_region_default] addInst $inst
            dict incr members $unit_region_default
        }
    }
}
set free 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && ![[$inst getMaster] isBlock]} {
        incr free
    }
}
puts "global_place: [join [lmap {name count} $members {format "%s %d" $name $count}] {, }] cells; $free in no region"

# Place by timing, leaving the netlist alone
# Buffers that the placer's own repair would add join no region, so they would be kept out of every area
# that the units fill. Repair comes at detailed placement, once the regions are gone.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -random_seed $place_seed

# Drop the regions once the cells stand in their areas
# The placer and the legalizer keep every cell outside a region that it is not a member of, whatever the
# region's type, so the buffers of repair, of the scan enable and of the clock tree could not enter them.
foreach unit_group [$block getGroups] {
    odb::dbGroup_destroy $unit_group
}
foreach unit_region [$block getRegions] {
    odb::dbRegion_destroy $unit_region
}

report_design_area

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
