# Keep-out intruders for check_targets.py
#
# Writes a copy of a top database with a cell, a signal wire, a via and a fill
# shape inside the south keep-out. check_targets.py must fail on the copy:
#
#   CHECK_DB=build/kamenz_sched/placed.odb CHECK_OUT=build/targets/keepout_bad.odb \
#       openroad -no_init -exit tests/cases/targets_keepout_doctor.tcl
#   python3 scripts/check_targets.py --level kamenz_sched --only keepout_layout \
#       --odb build/targets/keepout_bad.odb

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Find the keep-out, the hard blockage on the south edge
set keepout ""
foreach blockage [$block getBlockages] {
    set rect [$blockage getBBox]
    if {![$blockage isSoft] && [$rect yMin] == [$die yMin]} {
        set keepout $rect
    }
}
if {$keepout eq ""} {
    error "no hard blockage on the south edge of $::env(CHECK_DB)"
}
set x [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
set y [expr {([$keepout yMin] + [$keepout yMax]) / 2}]
set site_height 270
set y [expr {$y - ($y % $site_height)}]

# Move one buffer into the middle of the keep-out
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
        $inst setLocation $x $y
        puts "moved [$inst getName] to ($x, $y)"
        break
    }
}

# Draw an M3 wire with a via down to M2 on a signal net
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
        break
    }
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M3] ROUTED
$encoder addPoint $x [expr {$y + 2000}]
$encoder addPoint $x [expr {$y + 8000}]
$encoder addTechVia [$tech findVia VIA23]
$encoder end
puts "wired [$net getName] on M3 and VIA23"

# Drop a fill shape on M1
odb::dbFill_create $block 0 0 [$tech findLayer M1] [expr {$x - 4000}] [expr {$y - 4000}] [expr {$x - 2000}] [expr {$y - 2000}]
puts "filled M1 at ([expr {$x - 4000}], [expr {$y - 4000}])"

write_db $::env(CHECK_OUT)
