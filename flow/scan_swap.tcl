# Scan flop swap

set input_db $::env(OUT_DIR)/floorplan.odb
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no scan_en net"
}

# Swap every flop for its scan twin of the same Vt, except the reset synchronizers
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx1_ASAP7_75t_(L|R|SL)$} $master_name -> vt]} {
        continue
    }
    if {[string match *reset_sync* [$inst getName]]} {
        incr kept
        continue
    }

    # Rebuild the flop under its own name, since swapMaster refuses a master with more pins
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }

    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }

    # Drive SE from scan_en and leave SI for the stitch
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flops swapped, $kept reset synchronizer flops kept"

write_db $::env(OUT_DIR)/scan.odb
