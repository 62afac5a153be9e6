# Layout dump for check_targets.py

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc um {value} { return [format %.4f [expr {$value / $::dbu}]] }
proc box {rect} { return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]" }

# Report only what reaches into a box, not what touches its edge
proc reaches {rect area} {
    lassign $area x0 y0 x1 y1
    return [expr {[$rect xMax] > $x0 && [$rect xMin] < $x1 && [$rect yMax] > $y0 && [$rect yMin] < $y1}]
}

puts "LEVEL $::env(CHECK_LEVEL) $::env(CHECK_ROLE)"
puts "DATABASE $::env(CHECK_DB)"
set die [$block getDieArea]
puts "DIE [box $die]"
puts "CORE [box [$block getCoreArea]]"

# Sort instances by what their master is
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
        set kind block
    } elseif {[string match *TAP* $type] || [string match ENDCAP* $type] || [string match TAPCELL* $name]} {
        set kind tap
    } elseif {$type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} {
        set kind fill
    } elseif {[string match CORE* $type]} {
        set kind core
    } else {
        set kind other
    }
    puts "INST [$inst getName] $name $kind [$inst getPlacementStatus] [box [$inst getBBox]]"
}

# Pins, placement blockages and fences
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach rect [$pin getBoxes] {
            puts "PIN [$bterm getName] [[$rect getTechLayer] getName] [box $rect]"
        }
    }
}
foreach blockage [$block getBlockages] {
    puts "BLOCKAGE [box [$blockage getBBox]] [expr {[$blockage isSoft] ? 1 : 0}]"
}
foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
        puts "REGION [$region getName] [box $boundary]"
    }
}

# Count routed signal nets
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr routed }
}
puts "ROUTED $routed"

# List every shape inside a hard blockage on the south edge, where the keep-out lies
set areas {}
foreach blockage [$block getBlockages] {
    set rect [$blockage getBBox]
    if {![$blockage isSoft] && [$rect yMin] == [$die yMin]} {
        lappend areas [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
}
foreach area $areas {
    puts "AREA [join [lmap value $area {um $value}]]"
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![reaches $sbox $area]} continue
                if {[$sbox isVia]} {
                    set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
                    puts "SHAPE special_via [$via getName] [$net getName] [box $sbox]"
                } else {
                    puts "SHAPE special_wire [[$sbox getTechLayer] getName] [$net getName] [box $sbox]"
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        set step [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [odb::dbWirePathShape_shape_get $step]
                if {![reaches $shape $area]} continue
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                    puts "SHAPE via [$via getName] [$net getName] [box $shape]"
                } else {
                    puts "SHAPE wire [[$shape getTechLayer] getName] [$net getName] [box $shape]"
                }
            }
        }
    }
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        if {[reaches $rect $area]} {
            puts "SHAPE fill [[$fill getTechLayer] getName] - [box $rect]"
        }
    }
}
puts "END"
