# Routed layout check

set passed 0
set failed 0

# Print one item's verdict
proc verdict {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS  $name: $detail"
    } else {
        incr failed
        puts "FAIL  $name: $detail"
    }
}

# Print the counts and exit on them
proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed ? 1 : 0}]
}

# Read the settings
set settings {
    database CHECK_DATABASE level CHECK_LEVEL mode CHECK_MODE sdc CHECK_SDC drc_report CHECK_DRC_REPORT
    slow_libs CHECK_SLOW_LIBS fast_libs CHECK_FAST_LIBS
}
set unset {}
foreach {name variable} $settings {
    if {[info exists ::env($variable)]} {
        set $name $::env($variable)
    } else {
        lappend unset $variable
    }
}
if {[llength $unset]} {
    verdict 0 settings "no $unset in the environment"
    finish
}
set items [expr {[info exists ::env(CHECK_ITEMS)] ? $::env(CHECK_ITEMS) : {layout timing}}]
set pending [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]

# Find the open-items row that covers a miss
# A row's key is NAME:CHECK or NAME:CHECK:ITEM, with * allowed in NAME and ITEM. The check is
# given as a pattern, and an empty item takes any row of it.
proc open_row {check item} {
    global pending level
    if {![file isfile $pending]} {
        return ""
    }
    set stream [open $pending]
    set rows [split [read $stream] \n]
    close $stream
    foreach row $rows {
        set key [lindex [regexp -inline {^\s*(\S+)} $row] 1]
        if {$key eq "" || [string match #* $key]} {
            continue
        }
        set fields [split $key :]
        set name [lindex $fields 0]
        set row_check [lindex $fields 1]
        set row_item [join [lrange $fields 2 end] :]
        if {[string match $name $level] && [string match $check $row_check]
                && ($item eq "" || $row_item eq "" || [string match $row_item $item])} {
            return $key
        }
    }
    return ""
}

# Name the first five of a list
proc first {names} {
    expr {[llength $names] ? " ([join [lrange $names 0 4] {, }][expr {[llength $names] > 5 ? ", ..." : ""}])" : ""}
}

puts "routed check of $level in $database, mode $mode, items $items"

# Check the inputs
set inputs [list $database $sdc {*}$slow_libs {*}$fast_libs]
if {"layout" in $items} {
    lappend inputs $drc_report
}
set missing {}
foreach path $inputs {
    if {![file isfile $path] || ([file size $path] == 0 && $path ne $drc_report)} {
        lappend missing $path
    }
}
verdict [expr {[llength $missing] == 0}] inputs [expr {[llength $missing] ? "missing: $missing" : "[llength $inputs] files present"}]
if {[llength $missing]} {
    finish
}

if {[catch {
    # Read the libraries and the database
    set lib_corners {SS FF}
    set open_database $database
    source [file join [file dirname [info script]] .. flow common setup.tcl]
    foreach lib $slow_libs {
        read_liberty -corner SS $lib
    }
    foreach lib $fast_libs {
        read_liberty -corner FF $lib
    }
    set block [ord::get_db_block]

    if {"layout" in $items} {
        # Check the placement
        puts "checking placement"
        set unplaced {}
        foreach inst [$block getInsts] {
            if {![$inst isPlaced]} {
                lappend unplaced [$inst getName]
            }
        }
        utl::teeStringBegin
        set status [catch {check_placement -verbose} message]
        set log [utl::teeStringEnd]
        set faults [regexp -all -inline -line {^\[WARNING DPL-\d+\].*$} $log]
        verdict [expr {$status == 0 && [llength $unplaced] == 0}] placement \
            "[llength [$block getInsts]] instances, [llength $unplaced] unplaced[first $unplaced],\
            [expr {$status ? "check_placement failed: [join $faults {; }] $message" : "check_placement clean"}]"

        # Check the macros
        # The flow fixes macros as FIRM, which DEF writes as FIXED. FIRM, LOCKED and FIXED all hold them.
        set rows [$block getRows]
        set site [[lindex $rows 0] getSite]
        set row_x0 [tcl::mathfunc::min {*}[lmap row $rows { lindex [$row getOrigin] 0 }]]
        set row_y0 [tcl::mathfunc::min {*}[lmap row $rows { lindex [$row getOrigin] 1 }]]
        set die_points [[$block getDieAreaPolygon] getPoints]
        set macros {}
        set loose {}
        set off_grid {}
        set outside {}
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            lappend macros $inst
            if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
                lappend loose "[$inst getName] [$inst getPlacementStatus]"
            }
            lassign [$inst getLocation] x y
            if {($x - $row_x0) % [$site getWidth] || ($y - $row_y0) % [$site getHeight]} {
                lappend off_grid "[$inst getName] at $x $y"
            }
            set box [$inst getBBox]
            set x0 [$box xMin]
            set y0 [$box yMin]
            set x1 [$box xMax]
            set y1 [$box yMax]
            # Find die edges through the macro, and count those east of its centre
            set inside 1
            set crossings 0
            set centre_x [expr {($x0 + $x1) / 2.0}]
            set centre_y [expr {($y0 + $y1) / 2.0}]
            foreach start [lrange $die_points 0 end-1] end [lrange $die_points 1 end] {
                lassign $start ax ay
                lassign $end bx by
                if {$ax == $bx && $ax > $x0 && $ax < $x1 && max($ay, $by) > $y0 && min($ay, $by) < $y1} {
                    set inside 0
                }
                if {$ay == $by && $ay > $y0 && $ay < $y1 && max($ax, $bx) > $x0 && min($ax, $bx) < $x1} {
                    set inside 0
                }
                if {$ax == $bx && $ax > $centre_x && $centre_y > min($ay, $by) && $centre_y < max($ay, $by)} {
                    incr crossings
                }
            }
            if {!$inside || $crossings % 2 == 0} {
                lappend outside [$inst getName]
            }
        }
        set overlapping {}
        foreach inst $macros {
            set a [$inst getBBox]
            foreach other [lrange $macros [lsearch $macros $inst]+1 end] {
                set b [$other getBBox]
                if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                    lappend overlapping "[$inst getName]/[$other getName]"
                }
            }
        }
        verdict [expr {[llength $loose] + [llength $off_grid] + [llength $outside] + [llength $overlapping] == 0}] macros \
            "[llength $macros] macros, [llength $loose] not fixed[first $loose], [llength $off_grid] off the\
            [expr {[$site getWidth] / 1000.0}] x [expr {[$site getHeight] / 1000.0}] um site grid[first $off_grid],\
            [llength $outside] outside the die[first $outside], [llength $overlapping] overlapping[first $overlapping]"

        # Check the supply pins
        puts "checking supply"
        set supply_nets [dict create POWER VDD GROUND VSS]
        set supply_pins 0
        set astray {}
        foreach inst [$block getInsts] {
            foreach iterm [$inst getITerms] {
                set type [$iterm getSigType]
                if {$type ni {POWER GROUND}} {
                    continue
                }
                incr supply_pins
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getName] ne [dict get $supply_nets $type]} {
                    lappend astray "[$inst getName]/[[$iterm getMTerm] getName]"
                }
            }
        }
        verdict [expr {$supply_pins > 0 && [llength $astray] == 0}] supply/pins \
            "$supply_pins supply pins, [llength $astray] not on VDD or VSS[first $astray]"

        # Check the supply wires
        dict for {type name} $supply_nets {
            set net [$block findNet $name]
            set shapes 0
            set joined 0
            set detail "no net $name"
            if {$net ne "NULL"} {
                foreach swire [$net getSWires] {
                    incr shapes [llength [$swire getWires]]
                }
                utl::teeStringBegin
                set status [catch {check_power_grid -net $name} joined]
                set log [utl::teeStringEnd]
                if {$status} {
                    set joined 0
                }
                set faults [regexp -all -inline -line {^\[(?:WARNING|ERROR) PSM-\d+\].*$} $log]
                set detail "$shapes special wire shapes, [expr {$joined == 1 ? "all connected" : "not all connected: [join [lrange $faults 0 2] {; }]"}]"
            }
            verdict [expr {$shapes > 0 && $joined == 1}] supply/$name $detail
        }

        # Check that every net is routed
        # A signal net with two pins or more needs a wire of some length.
        puts "checking routes"
        set nets 0
        set unrouted {}
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                continue
            }
            incr nets
            set wire [$net getWire]
            if {$wire eq "NULL" || [$wire getLength] == 0} {
                lappend unrouted [$net getName]
            }
        }
        verdict [expr {$nets > 0 && [llength $unrouted] == 0}] routed \
            "$nets signal nets with two pins or more, [llength $unrouted] without wires[first $unrouted]"

        # Count the router's violations
        # Every violation opens with its type, and the lines under it name its sources and box.
        set stream [open $drc_report]
        set lines [split [read $stream] \n]
        close $stream
        set kinds [dict create]
        set unparsed {}
        foreach line $lines {
            if {[regexp {^\s*violation type:\s*(.*\S)} $line -> kind]} {
                dict incr kinds $kind
            } elseif {[string trim $line] ne "" && ![regexp {^\s*(srcs:|bbox\s*=)} $line]} {
                lappend unparsed [string trim $line]
            }
        }
        set violations [tcl::mathop::+ 0 {*}[dict values $kinds]]
        set detail "$violations violations in $drc_report[expr {$violations ? " ([join [lmap {kind count} $kinds {list $kind $count}] {, }])" : ""}]"
        if {[llength $unparsed]} {
            verdict 0 drc "[llength $unparsed] unparsed lines in $drc_report[first $unparsed]"
        } elseif {$violations == 0} {
            verdict 1 drc $detail
        } else {
            set row [open_row drc* ""]
            verdict [expr {$row ne ""}] drc [expr {$row ne "" ? "$detail, open under $row" : $detail}]
        }
    }

    if {"timing" in $items} {
        # Extract the routed wires
        # Their SPEF file goes beside the database.
        puts "extracting"
        extract_for_timing [file rootname $database].$mode.spef

        # Read the mode's constraints
        # A name that matches nothing only warns, so the timer's warnings are taken while reading.
        # Other warnings are shown and not judged.
        set ::clock_tree_built 1
        utl::teeStringBegin
        set status [catch {read_sdc $sdc} message]
        set log [utl::teeStringEnd]
        set unmatched {}
        set other 0
        foreach warning [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $log] {
            if {[regexp {not found|does nothing} $warning]} {
                lappend unmatched $warning
            } else {
                incr other
            }
        }
        if {$status} {
            lappend unmatched $message
        }
        verdict [expr {[llength $unmatched] == 0}] sdc/$mode \
            "$sdc, [llength $unmatched] names or lists matching nothing[first $unmatched], $other other timer warnings"
        foreach clock [all_clocks] {
            if {![get_property $clock is_virtual]} {
                set_propagated_clock $clock
            }
        }

        # Find unconstrained endpoints
        set clean [with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}]
        set count 0
        set endpoints {}
        if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?\.\s*(.*)} $text -> count rest]} {
            set endpoints [string trim $rest]
        }
        if {!$clean && $count == 0} {
            verdict 0 unconstrained/$mode "check_setup found a fault: [string trim $text]"
        } else {
            verdict [expr {$count == 0}] unconstrained/$mode "$count endpoints without a timing check[first $endpoints]"
        }

        # Check setup and hold at both corners
        # A miss passes only while the open items list it.
        foreach corner {SS FF} {
            foreach side {setup hold} {
                set slack [worst_slack [expr {$side eq "setup" ? "-max" : "-min"}] -corner $corner]
                set item $side/$mode/$corner
                if {abs($slack) > 1e20} {
                    verdict 0 $item "no timed path"
                    continue
                }
                set detail [format "worst slack %.1f ps" $slack]
                if {$slack >= 0} {
                    verdict 1 $item $detail
                } else {
                    set row [open_row slack $item]
                    verdict [expr {$row ne ""}] $item [expr {$row ne "" ? "$detail, open under $row" : $detail}]
                }
            }
        }
    }
} message]} {
    verdict 0 routed/$level "stopped: $message"
}
finish
