# Spare reach fault case
# Takes out of a copy of a database the spare cluster whose loss leaves a register farthest
# beyond spare_reach, with its tie nets.

source $::env(CHECK_SETTINGS)
foreach name {spare_mix spare_ties spare_reach} {
    if {![info exists $name]} {
        error "$::env(CHECK_SETTINGS) sets no $name"
    }
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Read the Liberty of the Vts in use
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set vts [dict create]
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
        dict set vts [dict get {SL SLVT L LVT R RVT} $vt] 1
    }
}
foreach vt [dict keys $vts] {
    foreach path [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]] {
        read_liberty $path
    }
}

# Centre of an instance, in database units
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Group the spares into clusters
# A cluster counts only if it holds as many cells as the mix and its ties.
set wanted [expr {[llength $spare_ties] / 2}]
foreach {function master count} $spare_mix {
    incr wanted $count
}
set members [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(c[0-9]+)_} [$inst getName] -> cluster]} {
        dict lappend members $cluster $inst
    }
}
set sites [dict create]
dict for {cluster insts} $members {
    if {[llength $insts] != $wanted} {
        puts "cluster $cluster holds [llength $insts] cells of $wanted, left out"
        continue
    }
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        lassign [centre $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    dict set sites $cluster [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}
if {[dict size $sites] < 2} {
    error "[dict size $sites] complete spare clusters, too few to take one out"
}
puts "[dict size $sites] complete clusters"

# Find each register's nearest and second nearest cluster
# Taking out a cluster moves only the registers nearest to it, each to its second nearest.
set registers 0
set worst [dict create]
foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
    }
    incr registers
    lassign [centre $inst] x y
    set first {}
    set first_distance Inf
    set second_distance Inf
    dict for {cluster site} $sites {
        lassign $site cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $first_distance} {
            set second_distance $first_distance
            set first $cluster
            set first_distance $distance
        } elseif {$distance < $second_distance} {
            set second_distance $distance
        }
    }
    if {![dict exists $worst $first] || $second_distance > [lindex [dict get $worst $first] 1]} {
        dict set worst $first [list [$inst getName] $second_distance]
    }
}
if {$registers == 0} {
    error "no register in $::env(CHECK_DATABASE)"
}
puts "$registers registers"

# Choose the cluster
set chosen {}
set chosen_distance 0.0
dict for {cluster entry} $worst {
    lassign $entry name distance
    if {$distance > $chosen_distance} {
        set chosen $cluster
        set chosen_register $name
        set chosen_distance $distance
    }
}
if {$chosen eq "" || $chosen_distance <= $spare_reach * $dbu} {
    error [format "no single cluster's loss puts a register beyond %g um (at most %.2f um)" \
        $spare_reach [expr {$chosen_distance / $dbu}]]
}
puts [format "fault cluster %s: %s then lies %.2f um from the nearest cluster left (reach %g um)" \
    $chosen $chosen_register [expr {$chosen_distance / $dbu}] $spare_reach]

# Take the cluster out
# The spares and their tie nets are don't-touch, which bars their removal, so the marks come off
# first.
set tie_nets {}
foreach tie [dict keys $spare_ties] {
    set tie_cell [$block findInst spare_${chosen}_$tie]
    if {$tie_cell eq "NULL"} {
        continue
    }
    set net NULL
    foreach term [$tie_cell getITerms] {
        if {[$term isOutputSignal]} {
            set net [$term getNet]
        }
    }
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
        lappend tie_nets $net
    }
}
set removed 0
foreach inst [dict get $members $chosen] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
}
foreach net $tie_nets {
    odb::dbNet_destroy $net
}
puts "removed $removed cells of $chosen and its tie nets"

write_db $::env(FAULT_DATABASE)
puts "wrote $::env(FAULT_DATABASE)"
