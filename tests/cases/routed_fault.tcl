# Routed check fault case

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# Find the first logic cell
proc first_logic_cell {block} {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && ![string match FILL* [$master getName]] && ![string match TAP* [$master getName]]} {
            return $inst
        }
    }
    error "no logic cell"
}

# Damage the copy in the one way that FAULT_KIND names
set kind $::env(FAULT_KIND)
switch $kind {
    wires {
        # Delete one net's wires
        foreach net [$block getNets] {
            if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"
                    && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
                odb::dbWire_destroy [$net getWire]
                puts "deleted the wires of [$net getName]"
                break
            }
        }
    }
    supply_pin {
        # Disconnect one cell's VDD
        set inst [first_logic_cell $block]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] eq "POWER"} {
                $iterm disconnect
                puts "disconnected [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    supply_wires {
        # Delete the VSS grid
        set net [$block findNet VSS]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        puts "deleted the special wires of VSS"
    }
    cell_grid {
        # Move one cell half a site east
        set inst [first_logic_cell $block]
        set site [[lindex [$block getRows] 0] getSite]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [$site getWidth] / 2}] $y
        puts "moved [$inst getName] from $x $y by half a site"
    }
    macro_grid {
        # Move the first macro half a site east
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                break
            }
        }
        set site [[lindex [$block getRows] 0] getSite]
        set status [$inst getPlacementStatus]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + [$site getWidth] / 2}] $y
        $inst setPlacementStatus $status
        puts "moved [$inst getName] from $x $y by half a site"
    }
    macro_place {
        # Loosen one macro, stack a second on it and push a third over the east edge
        # Both moves keep to the site grid, so that only these faults show.
        set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
        lassign $macros loose stacked pushed
        set site [[lindex [$block getRows] 0] getSite]
        set row_x0 [tcl::mathfunc::min {*}[lmap row [$block getRows] { lindex [$row getOrigin] 0 }]]
        $loose setPlacementStatus PLACED
        puts "loosened [$loose getName] to PLACED"
        lassign [$loose getLocation] x y
        $stacked setPlacementStatus PLACED
        $stacked setLocation [expr {$x + 10 * [$site getWidth]}] $y
        $stacked setPlacementStatus FIRM
        puts "moved [$stacked getName] onto [$loose getName]"
        set width [[$pushed getMaster] getWidth]
        set x [expr {[[$block getDieArea] xMax] - $width / 2}]
        set x [expr {$x - ($x - $row_x0) % [$site getWidth]}]
        set y [lindex [$pushed getLocation] 1]
        $pushed setPlacementStatus PLACED
        $pushed setLocation $x $y
        $pushed setPlacementStatus FIRM
        puts "moved [$pushed getName] over the east edge to $x $y"
    }
    default {
        error "unknown fault kind $kind"
    }
}

write_db $::env(FAULT_DATABASE)
puts "wrote $::env(FAULT_DATABASE)"
