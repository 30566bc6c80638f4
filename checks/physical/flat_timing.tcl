# Flat timing across the tile and the top

source [file join [file dirname [info script]] verdict.tcl]

set tile_run $::env(CHECK_TILE_RUN)
set top_run $::env(CHECK_TOP_RUN)
set tile_module $::env(CHECK_TILE_MODULE)
set top_module $::env(CHECK_TOP_MODULE)
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)
set out $::env(CHECK_OUT)
file mkdir $out

proc elapsed {} {
    global start
    format "%.0f s" [expr {([clock milliseconds] - $start) / 1000.0}]
}

# Read one number after a label in a report
proc report_value {label command} {
    with_output_to_variable text $command
    if {![regexp "$label (-?\[0-9.\]+(e\[-+\]?\[0-9\]+)?)" $text -> value]} {
        error "no '$label' figure in the output of '$command': [string trim $text]"
    }
    return $value
}

# Name the tile instance or the top that holds a pin
proc owner {pin} {
    global tiles
    set head [lindex [split $pin /] 0]
    expr {$head in $tiles && [string first / $pin] > 0 ? $head : "top"}
}

# Print paths with their data delay inside the tile and at the top
# A path crosses where its pins change owner. Each arc's delay counts to the owner of the pin it
# reaches, so the wire into a tile pin counts as the tile's.
proc print_paths {title paths} {
    puts "$title:"
    puts [format "  %9s  %-5s %-5s %9s %9s  %s" slack from to in_tile at_top "startpoint -> endpoint"]
    foreach path $paths {
        set inside 0.0
        set outside 0.0
        set previous ""
        foreach point [get_property $path points] {
            set pin [get_full_name [get_property $point pin]]
            set arrival [get_property $point arrival]
            if {$previous ne ""} {
                if {[owner $pin] eq "top"} {
                    set outside [expr {$outside + $arrival - $previous}]
                } else {
                    set inside [expr {$inside + $arrival - $previous}]
                }
            }
            set previous $arrival
        }
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        puts [format "  %9.1f  %-5s %-5s %9.1f %9.1f  %s -> %s" [get_property $path slack] \
            [string map {u_tile t} [owner $from]] [string map {u_tile t} [owner $to]] $inside $outside $from $to]
    }
}

# Read the reference pin of each clock's port delays in the top's own sign-off
proc top_references {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set found [dict create]
    foreach {- clock pin} [regexp -all -inline -line \
            {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict set found $clock $pin 1
    }
    return $found
}

# Write the SDC with the top's reference pins in place of the mean arrival
# The sign-off of the top counts the port budgets from the mean clock arrival of the top's own
# registers, since the tiles' registers sit inside their views there. The flat design's mean
# takes in the tiles' registers as well, and would move every port budget by their offset, so
# the flat check counts from the pin that the top's sign-off chose. A sourced project SDC is
# written out in the same way.
proc flat_sdc {path references} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set out {}
    set replaced 0
    set problems {}
    foreach line [split $text \n] {
        if {[regexp {^\s*source\s+(\S+\.sdc)\s*$} $line -> inner]} {
            lassign [flat_sdc $inner $references] inner_text inner_replaced inner_problems
            lappend out $inner_text
            incr replaced $inner_replaced
            lappend problems {*}$inner_problems
            continue
        }
        while {[regexp {\[at_mean_arrival\s+([A-Za-z0-9_]+)\]} $line match clock]} {
            set pins [expr {[dict exists $references $clock] ? [dict keys [dict get $references $clock]] : {}}]
            if {[llength $pins] != 1} {
                lappend problems "[llength $pins] reference pins for $clock in the top's sign-off"
                set pins [list "none"]
            }
            set line [string map [list $match "\[list -clock $clock -reference_pin \[get_pins {[lindex $pins 0]}\]\]"] $line]
            incr replaced
        }
        lappend out $line
    }
    return [list [join $out \n] $replaced $problems]
}

set start [clock milliseconds]
puts "flat timing of $top_module with $tile_module at the $corner corner"
puts "top run $top_run, tile run $tile_run"

# Check the inputs
if {$corner ni {slow fast}} {
    verdict 0 corner "$corner is neither slow nor fast"
    finish "flat timing"
}
set spef_corner [dict get {slow SS fast FF} $corner]
set inputs [dict create \
    tile_netlist $tile_run/layout/final.v \
    tile_parasitics $tile_run/parasitics/$spef_corner.spef \
    top_netlist $top_run/layout/final.v \
    top_parasitics $top_run/parasitics/$spef_corner.spef \
    top_constraints [expr {[info exists ::env(CHECK_TOP_CONSTRAINTS)] ? $::env(CHECK_TOP_CONSTRAINTS) :
        "$top_run/timing/func/$spef_corner/effective.sdc"}] \
    sdc $sdc]
set missing {}
dict for {name path} $inputs {
    if {![file isfile $path] || [file size $path] == 0} {
        lappend missing "$name $path"
    }
}
verdict [expr {[llength $missing] == 0}] inputs \
    [expr {[llength $missing] ? "missing: [join $missing {, }]" : "netlists, $spef_corner parasitics and SDC present"}]
if {[llength $missing]} {
    finish "flat timing"
}

if {[catch {
    # Read the corner's libraries
    # Timing links from Liberty alone, so every cell of both netlists needs a view at this corner.
    # RVT buffers serve only as the SDC's driving cell. The SRAM has only a typical view, which its
    # SDC derate covers.
    set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
    foreach vt {LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${spef_corner}_nldm_220123.lib
        foreach group {INVBUF_%s_%s_nldm_220122 SIMPLE_%s_%s_nldm_211120 AO_%s_%s_nldm_211120 OA_%s_%s_nldm_211120} {
            read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $spef_corner].lib.gz
        }
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${spef_corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/fakeram_256x64.lib

    # Link both levels
    read_verilog [dict get $inputs tile_netlist]
    read_verilog [dict get $inputs top_netlist]
    if {![link_design -hier -no_black_boxes $top_module]} {
        error "the netlists do not link from Liberty alone"
    }
    puts "linked ([elapsed])"

    # Find the tile instances
    # Linking makes each copy a module of its own, named after the tile and the instance.
    set tiles {}
    foreach instance [[ord::get_db_block] getModInsts] {
        set module [[$instance getMaster] getName]
        if {$module eq $tile_module || [string match ${tile_module}_[$instance getName] $module]} {
            lappend tiles [$instance getName]
        }
    }
    set tiles [lsort -dictionary $tiles]
    verdict [expr {[llength $tiles] > 0}] tiles "[llength $tiles] instances of $tile_module: $tiles"

    # Read the parasitics
    read_spef [dict get $inputs top_parasitics]
    foreach tile $tiles {
        read_spef -path $tile [dict get $inputs tile_parasitics]
    }
    puts "parasitics read ([elapsed])"

    # Check that every loaded net has parasitics
    # Unloaded outputs (spare SRAM bits, unused adder carries) have no wire, and tie cells carry
    # no timing, so only other drivers with a load count.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set bare {}
    set unloaded 0
    set ties 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name] || [string match {\[*} $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            error "unparsed line in the annotation report: $line"
        }
        set net [get_nets -quiet -of_objects $pin]
        set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne "" && [string match TIE* [get_property $cell ref_name]]} {
            incr ties
        } elseif {[llength $loads]} {
            lappend bare $name
        } else {
            incr unloaded
        }
    }
    verdict [expr {[llength $bare] == 0}] parasitics [format "%d loaded drivers without parasitics%s, %d unloaded and %d tie drivers left out" \
        [llength $bare] [expr {[llength $bare] ? " ([lrange $bare 0 4])" : ""}] $unloaded $ties]

    # Read the functional constraints
    # The port budgets count from the top's own reference pins (see flat_sdc).
    set ::clock_tree_built 1
    set references [top_references [dict get $inputs top_constraints]]
    lassign [flat_sdc $sdc $references] flat_text replaced problems
    verdict [expr {$replaced > 0 && [llength $problems] == 0}] reference [format "%d mean-arrival references, %s" $replaced \
        [expr {[llength $problems] ? [join $problems {, }] : [join [lmap {clock pins} $references {format "%s at %s" $clock [dict keys $pins]}] {, }]}]]
    if {$replaced == 0 || [llength $problems]} {
        finish "flat timing"
    }
    set flat_file $out/flat_input_$corner.sdc
    set stream [open $flat_file w]
    puts $stream $flat_text
    close $stream
    read_sdc $flat_file
    foreach clock [all_clocks] {
        if {![get_property $clock is_virtual]} {
            set_propagated_clock $clock
        }
    }
    puts "constraints read ([elapsed])"

    # Check derates and uncertainty
    # The SDC must carry the 5% OCV and each clock's uncertainty, or the run times an easier case.
    write_sdc -no_timestamp $out/flat_$corner.sdc
    set stream [open $out/flat_$corner.sdc]
    set written [read $stream]
    close $stream
    set derates [expr {[regexp -line {^set_timing_derate -early 0\.95} $written] &&
                       [regexp -line {^set_timing_derate -late 1\.05} $written]}]
    verdict $derates derates "global early 0.95 and late 1.05 [expr {$derates ? {set} : {missing}}]"
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set setup [regexp -line "^set_clock_uncertainty -setup \[0-9.\]+ $name\$" $written]
        set hold [regexp -line "^set_clock_uncertainty -hold \[0-9.\]+ $name\$" $written]
        verdict [expr {$setup && $hold}] uncertainty/$name "setup [expr {$setup ? {set} : {missing}}], hold [expr {$hold ? {set} : {missing}}]"
    }

    # Check for untimed registers and endpoints
    with_output_to_variable gaps {check_setup -no_clock -unconstrained_endpoints -loops -generated_clocks}
    set gaps [string trim $gaps]
    verdict [expr {$gaps eq ""}] constrained [expr {$gaps eq "" ? "no unclocked register, untimed endpoint or loop" : $gaps}]

    # Report worst and total slack
    set setup_wns [report_value "worst slack max" {report_worst_slack -max -digits 2}]
    set setup_tns [report_value "tns max" {report_tns -max -digits 2}]
    set hold_wns [report_value "worst slack min" {report_worst_slack -min -digits 2}]
    set hold_tns [report_value "tns min" {report_tns -min -digits 2}]
    puts "timed ([elapsed])"
    verdict [expr {$setup_wns >= 0}] setup/$corner [format "WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
    verdict [expr {$hold_wns >= 0}] hold/$corner [format "worst %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]

    # Write the worst path of each group
    set rpt [open $out/worst_$corner.rpt w]
    foreach side {max min} {
        with_output_to_variable text {report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1}
        puts $rpt $text
    }
    close $rpt
    foreach side {max min} word {setup hold} {
        set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
        puts [format "worst %s path: %.1f ps, %s -> %s" $word [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }

    # Report the worst paths across a tile boundary
    # Paths of every group come first, then those between registers of each clock, which the
    # bounds on the scan and reset ports would otherwise hide.
    set boundary {}
    foreach tile $tiles {
        lappend boundary {*}[get_pins $tile/*]
    }
    set worst_crossing [dict create]
    set rpt [open $out/crossing_$corner.rpt w]
    foreach side {max min} word {setup hold} {
        set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 10 \
            -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            error "no $word path crosses a tile boundary"
        }
        print_paths "worst $word paths across a tile boundary" [lrange $paths 0 9]
        dict set worst_crossing $word [get_property [lindex $paths 0] slack]
        foreach clock [all_clocks] {
            set paths [find_timing_paths -path_delay $side -through $boundary -path_group [get_name $clock] \
                -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
            if {[llength $paths]} {
                print_paths "worst $word paths across a tile boundary between [get_name $clock] registers" $paths
            }
        }
        with_output_to_variable text {report_checks -path_delay $side -through $boundary -group_path_count 3 \
            -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
        puts $rpt $text
    }
    close $rpt

    # Report each tile's worst crossing
    puts "worst slack across each tile's boundary:"
    foreach tile $tiles {
        set line [format "  %-8s" $tile]
        foreach side {max min} word {setup hold} {
            set path [lindex [find_timing_paths -path_delay $side -through [get_pins $tile/*] -group_path_count 1 \
                -sort_by_slack] 0]
            if {$path eq ""} {
                error "no $word path crosses the boundary of $tile"
            }
            append line [format "  %s %7.1f ps" $word [get_property $path slack]]
        }
        puts $line
    }
    puts "full paths in $out/worst_$corner.rpt and crossing_$corner.rpt ([elapsed])"
    verdict [expr {[dict get $worst_crossing setup] >= 0 && [dict get $worst_crossing hold] >= 0}] crossing/$corner \
        [format "worst setup %.1f ps, worst hold %.1f ps across a tile boundary" \
            [dict get $worst_crossing setup] [dict get $worst_crossing hold]]
} message]} {
    verdict 0 run "stopped: $message"
}
finish "flat timing"
