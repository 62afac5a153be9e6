# Re-form the vias that join each queue SRAM grid's M5 straps to the SRAM's M4 supply bars
#
# Sourced by eco_apply.tcl on the partition's routed database, before it is written.
# pdngen (pdn.tcl, grids sram_R0 and sram_MY) joins each 0.216 um M5 strap to each 0.096 um M4 bar of
# the SRAM with a via of rule M5_M4widePWR0p864: two rows of 0.216 x 0.024 um cuts 0.034 um apart, with
# 0.007 um of M4 above and below, so an M4 pad of 0.216 x 0.096 um that covers the bar's height.
#
# The SRAM's abstract has no GDS of its own. The partition's DRC draws the abstract's pins, so the pad
# merges with its bar there; at the top the partition's GDS holds the pad alone, and 0.096 um is four
# times M4's minimum width of 0.024 um, which rule M4.W.3 forbids ("M4 vertical width may not be an
# even integer multiple of its minimum width"): the top's sign-off of S53 found 488 such edges.
# The pad must therefore be an odd multiple of 0.024 um tall, keep its horizontal edges on M4's 0.024 um
# grid (M4.AUX.1; the bars' edges are on it) and stay inside its bar, so that the merged shape does not
# bend (M4.AUX.3). Two rows of cuts need at least 0.104 um of M4, more than the bar, so the via becomes
# one row of the same cut with 0.024 um of M4 above and below: a pad of 0.216 x 0.072 um (three times
# the minimum width), placed 0.012 um lower so that it stands on the bar's lower edge. A pad of
# 0.216 x 0.120 um with both rows stood 0.012 um off the grid on both sides of its bar.

proc reform_sram_vias {block} {
    set old_name via4_5_216_96_2_1_250_58
    set old [$block findVia $old_name]
    if {$old eq "NULL"} {
        error "sram_vias: the database holds no via $old_name"
    }
    set params [$old getViaParams]
    if {[$params getNumCutRows] != 2 || [$params getYCutSize] != 24 || [$params getYCutSpacing] != 34
            || [$params getYBottomEnclosure] != 7 || [$params getYTopEnclosure] != 0} {
        error "sram_vias: $old_name is not two rows of 24 nm cuts 34 nm apart with 7 nm of M4"
    }
    $params setNumCutRows 1
    $params setYBottomEnclosure 24
    set new_name via4_5_216_72_1_1_250_58
    set new [odb::dbVia_create $block $new_name]
    $new setViaGenerateRule [$old getViaGenerateRule]
    $new setViaParams $params

    # The M4 pad, in nm from the via's origin: 72 tall, centred
    set pad {}
    foreach box [$new getBoxes] {
        if {[[$box getTechLayer] getName] eq "M4"} {
            set pad [list [$box yMin] [$box yMax]]
        }
    }
    if {$pad ne {-36 36}} {
        error "sram_vias: $new_name has an M4 pad from $pad nm, not -36 to 36"
    }
    set shift -12

    set count 0
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] || [$sbox getBlockVia] ne $old} {
                    continue
                }
                # The old pad covers its bar; the new one stands on the bar's lower edge
                set bar_bottom [$sbox yMin]
                if {$bar_bottom % 24 != 0} {
                    error "sram_vias: the bar under the via at [$sbox getViaXY] is off M4's 24 nm grid"
                }
                lassign [$sbox getViaXY] x y
                set shape [$sbox getWireShapeType]
                odb::dbSBox_destroy $sbox
                set placed [odb::dbSBox_create $swire $new $x [expr {$y + $shift}] $shape]
                if {[$placed yMin] != $bar_bottom || [$placed yMax] != $bar_bottom + 72} {
                    error "sram_vias: the new via at ($x, $y) spans [$placed yMin] to [$placed yMax], not its bar's lower 72 nm"
                }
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
    puts "sram_vias: $count SRAM strap vias re-formed with one row of cuts and M4 pads of 0.216 x 0.072 um"
}
