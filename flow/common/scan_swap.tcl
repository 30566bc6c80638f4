# Scan flop swap

# Swap every DFFHQN for the SDFH of the same drive and Vt
# The router's tools have no scan replacement for this kit, so the swap edits the database.
# The new cell takes the old cell's name, so that registers still pair with the RTL.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach flop [$block getInsts] {
    set master_name [[$flop getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $master_name"
    }
    set name [$flop getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan swap: $swapped flops now scan flops on [$scan_enable getName]"
