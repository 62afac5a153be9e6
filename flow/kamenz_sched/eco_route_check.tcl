# Judge the markers that the ECO's detailed route left
#
# eco_repair.tcl puts a routing keep-out on M3 along a macro's lower edge where the earlier route
# left a marker, and eco_route.tcl removes the keep-outs once the route is done. The router can leave
# a wire closer to such a keep-out than the spacing rule allows, and reports a marker against it
# ("obstruction:" among its sources); with the keep-out gone that marker may no longer stand. Every
# other marker counts as a violation. Each marker against a keep-out is checked again by the router's
# checker in a box around it on the layout without the keep-outs, and counts as a violation if the
# checker reports a marker of the same net on the same layer within 0.1 um of it.
#
# Inputs (environment): OUT_DIR, ECO_DRC_REPORT (default $OUT_DIR/reports/eco_drc.rpt),
# ECO_KEEPOUTS (default $OUT_DIR/reports/eco_keepouts.tsv), ECO_ROUTED (default routed_eco.odb, in
# OUT_DIR), ECO_ROUTE_VIOLATIONS_ALLOWED=1 to go on.

set out_dir $::env(OUT_DIR)
set report [expr {[info exists ::env(ECO_DRC_REPORT)] ? $::env(ECO_DRC_REPORT) : "$out_dir/reports/eco_drc.rpt"}]
set keepout_file [expr {[info exists ::env(ECO_KEEPOUTS)] ? $::env(ECO_KEEPOUTS) : "$out_dir/reports/eco_keepouts.tsv"}]
set recheck_dir $out_dir/reports/eco_recheck
set margin 0.1

proc fail {message} {
    puts "eco_route_check: FAIL, $message"
    exit 1
}

# Markers of the router's report: type, sources, layer and box in um
proc read_markers {path} {
    if {![file exists $path]} {
        fail "$path is missing"
    }
    set markers {}
    set file [open $path]
    set type ""
    set sources ""
    while {[gets $file line] >= 0} {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set sources ""
        } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
        } elseif {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$} $line -> x1 y1 x2 y2 layer]} {
            if {$type eq ""} {
                close $file
                fail "a box without a violation type in $path: $line"
            }
            lappend markers [list $type $sources $layer $x1 $y1 $x2 $y2]
            set type ""
        } elseif {[string trim $line] ne ""} {
            close $file
            fail "unread line in $path: $line"
        }
    }
    close $file
    return $markers
}

proc near {ax1 ay1 ax2 ay2 bx1 by1 bx2 by2 gap} {
    return [expr {$ax1 <= $bx2 + $gap && $bx1 <= $ax2 + $gap && $ay1 <= $by2 + $gap && $by1 <= $ay2 + $gap}]
}

set markers [read_markers $report]

# Keep-outs of the ECO, layer and box in database units of 1 nm
if {![file exists $keepout_file]} {
    fail "$keepout_file is missing"
}
set keepouts {}
set file [open $keepout_file]
while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
        continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 5} {
        close $file
        fail "unread line in $keepout_file: $line"
    }
    lassign $fields layer x1 y1 x2 y2
    lappend keepouts [list $layer [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] [expr {$x2 / 1000.0}] [expr {$y2 / 1000.0}]]
}
close $file

# Sort the markers: against a keep-out of the ECO, or a violation outright
set violations 0
set against {}
foreach marker $markers {
    lassign $marker type sources layer x1 y1 x2 y2
    set at_keepout 0
    if {[string match "*obstruction:*" $sources]} {
        foreach keepout $keepouts {
            lassign $keepout k_layer kx1 ky1 kx2 ky2
            if {$k_layer eq $layer && [near $x1 $y1 $x2 $y2 $kx1 $ky1 $kx2 $ky2 $margin]} {
                set at_keepout 1
            }
        }
    }
    if {$at_keepout} {
        lappend against $marker
    } else {
        puts "eco_route_check: violation: $type, $sources, $layer ($x1, $y1) - ($x2, $y2)"
        incr violations
    }
}
puts "eco_route_check: [llength $markers] markers, [llength $against] against the ECO's keep-outs, $violations other"

# Check the markers against keep-outs again on the layout without them
if {[llength $against] > 0} {
    read_db $out_dir/[expr {[info exists ::env(ECO_ROUTED)] ? $::env(ECO_ROUTED) : "routed_eco.odb"}]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach keepout $keepouts {
        lassign $keepout k_layer kx1 ky1 kx2 ky2
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] eq $k_layer && [$box xMin] == round($kx1 * $dbu) && [$box yMin] == round($ky1 * $dbu)
                && [$box xMax] == round($kx2 * $dbu) && [$box yMax] == round($ky2 * $dbu)} {
                fail "the keep-out $keepout is still in the layout"
            }
        }
    }
    file mkdir $recheck_dir
    set index 0
    foreach marker $against {
        lassign $marker type sources layer x1 y1 x2 y2
        set nets [regexp -all -inline {net:\S+} $sources]
        if {[llength $nets] == 0} {
            fail "a marker against a keep-out names no net: $marker"
        }
        set box [list [expr {round(($x1 - 1.0) * $dbu)}] [expr {round(($y1 - 1.0) * $dbu)}] \
                     [expr {round(($x2 + 1.0) * $dbu)}] [expr {round(($y2 + 1.0) * $dbu)}]]
        set output $recheck_dir/marker_$index.rpt
        file delete $output
        drt::check_drc -box $box -output_file $output
        if {![file exists $output]} {
            fail "the router's checker wrote no $output"
        }
        set stands 0
        foreach found [read_markers $output] {
            lassign $found f_type f_sources f_layer fx1 fy1 fx2 fy2
            if {$f_layer ne $layer || ![near $x1 $y1 $x2 $y2 $fx1 $fy1 $fx2 $fy2 $margin]} {
                continue
            }
            foreach net $nets {
                if {[lsearch -exact [regexp -all -inline {net:\S+} $f_sources] $net] >= 0} {
                    set stands 1
                }
            }
        }
        if {$stands} {
            puts "eco_route_check: violation: $type, $sources, $layer ($x1, $y1) - ($x2, $y2) stands without the keep-out"
            incr violations
        } else {
            puts "eco_route_check: $type, $sources, $layer ($x1, $y1) - ($x2, $y2) is gone without the keep-out"
        }
        incr index
    }
}

if {$violations > 0} {
    if {[info exists ::env(ECO_ROUTE_VIOLATIONS_ALLOWED)] && $::env(ECO_ROUTE_VIOLATIONS_ALLOWED) eq "1"} {
        puts "eco_route_check: going on with $violations violations"
    } else {
        fail "$violations violations, markers in $report"
    }
} else {
    puts "eco_route_check: 0 violations"
}
