# Re-form the vias that join each queue SRAM grid's M5 straps to the SRAM's M4 supply bars
#
# Sourced by eco_apply.tcl on the partition's routed database, before it is written.
# pdngen (pdn.tcl, grids sram_R0 and sram_MY) joins each 0.216 um M5 strap to each 0.096 um M4 bar of
# the SRAM with a via of rule M5_M4widePWR0p864: two rows of 0.216 x 0.024 um cuts at 0.034 um, with
# 0.007 um of M4 above and below, so an M4 pad of 0.216 x 0.096 um. The SRAM's abstract has no GDS of
# its own, so the pad stands alone in the GDS, and 0.096 um is four times M4's minimum width of
# 0.024 um, which rule M4.W.3 forbids ("M4 vertical width may not be an even integer multiple of its
# minimum width"): P13 held 2,464 such pads, and the top's sign-off of S53 found 488 edges in its sampled
# windows. The same via with 0.019 um of M4 above and below has a pad 0.120 um tall, five times the
# minimum width, and keeps both cuts. The pad then overhangs its bar by 0.012 um on each side, inside
# the SRAM's outline, where the next bar of the other supply is 0.288 um away.

proc reform_sram_vias {block} {
    set old_name via4_5_216_96_2_1_250_58
    set old [$block findVia $old_name]
    if {$old eq "NULL"} {
        error "sram_vias: the database holds no via $old_name"
    }
    set params [$old getViaParams]
    if {[$params getNumCutRows] != 2 || [$params getYCutSize] != 24 || [$params getYCutSpacing] != 34
            || [$params getYBottomEnclosure] != 7} {
        error "sram_vias: $old_name is not two rows of 24 nm cuts 34 nm apart with 7 nm of M4"
    }
    $params setYBottomEnclosure 19
    set new_name via4_5_216_120_2_1_250_58
    set new [odb::dbVia_create $block $new_name]
    $new setViaGenerateRule [$old getViaGenerateRule]
    $new setViaParams $params

    # The M4 pad's height in nm, which must be an odd multiple of 24
    set height 0
    foreach box [$new getBoxes] {
        if {[[$box getTechLayer] getName] eq "M4"} {
            set height [expr {[$box yMax] - [$box yMin]}]
        }
    }
    if {$height != 120} {
        error "sram_vias: $new_name has an M4 pad $height nm tall, not 120"
    }

    set count 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] || [$sbox getBlockVia] ne $old} {
                    continue
                }
                lassign [$sbox getViaXY] x y
                set shape [$sbox getWireShapeType]
                odb::dbSBox_destroy $sbox
                odb::dbSBox_create $swire $new $x $y $shape
                incr count
            }
        }
    }
    if {$count == 0} {
        error "sram_vias: no SRAM strap via found"
    }
    # No shape may still use the old via
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] && [$sbox getBlockVia] eq $old} {
                    error "sram_vias: a shape still uses $old_name"
                }
            }
        }
    }
    puts "sram_vias: $count SRAM strap vias re-formed with M4 pads of 0.216 x 0.120 um"
}
