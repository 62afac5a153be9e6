# Placed layout as boxes for the picture

read_db $::env(OUT_DIR)/placed.odb
set block [ord::get_db_block]
set boxes [open $::env(OUT_DIR)/placed_boxes.txt w]

# Write each object as a kind and a box in database units
proc put_box {channel kind box} {
    puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
put_box $boxes die [$block getDieArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
        set kind flop
    } elseif {[string match TAPCELL* [$master getName]]} {
        set kind tap
    } else {
        set kind cell
    }
    put_box $boxes $kind [$inst getBBox]
}
foreach blockage [$block getBlockages] {
    put_box $boxes keepout [$blockage getBBox]
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        put_box $boxes fence $box
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach pin [$bterm getBPins] {
        put_box $boxes pin [$pin getBBox]
    }
}
close $boxes
