# Clock tree picture

read_db $::env(OUT_DIR)/cts.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set width 1000
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]
set target doc/images/kamenz_sched_clock.png

# Start from a white canvas with one byte a pixel, an index into the palette below
set palette {
    255 255 255
    0 0 0
    208 128 64
    200 200 200
    200 30 30
    30 90 200
    20 150 60
    150 80 200
}
set white [binary format c 0]
set canvas [lrepeat $height [string repeat $white $width]]

# Set one pixel, with y counted from the bottom of the die
proc plot {x y colour} {
    set column [expr {int(($x - [$::die xMin]) * $::scale)}]
    set row [expr {$::height - 1 - int(($y - [$::die yMin]) * $::scale)}]
    if {$column < 0 || $column >= $::width || $row < 0 || $row >= $::height} {
        return
    }
    set line [lindex $::canvas $row]
    lset ::canvas $row [string replace $line $column $column [binary format c $colour]]
}

# Draw a line as a horizontal then a vertical leg, as the router would
proc draw_leg {x1 y1 x2 y2 colour thickness} {
    set step [expr {1.0 / $::scale}]
    foreach {ax ay bx by} [list $x1 $y1 $x2 $y1 $x2 $y1 $x2 $y2] {
        set length [expr {max(abs($bx - $ax), abs($by - $ay))}]
        set count [expr {max(1, int($length / $step))}]
        for {set index 0} {$index <= $count} {incr index} {
            set x [expr {$ax + ($bx - $ax) * $index / double($count)}]
            set y [expr {$ay + ($by - $ay) * $index / double($count)}]
            for {set offset 0} {$offset < $thickness} {incr offset} {
                plot [expr {$x + $offset * $step * ($ay == $by ? 0 : 1)}] [expr {$y + $offset * $step * ($ay == $by ? 1 : 0)}] $colour
            }
        }
    }
}

# Draw a box outline
proc draw_box {box colour} {
    draw_leg [$box xMin] [$box yMin] [$box xMax] [$box yMin] $colour 1
    draw_leg [$box xMax] [$box yMin] [$box xMax] [$box yMax] $colour 1
    draw_leg [$box xMax] [$box yMax] [$box xMin] [$box yMax] $colour 1
    draw_leg [$box xMin] [$box yMax] [$box xMin] [$box yMin] $colour 1
}

# Draw the die, the partitions and banks, and the keep-out
draw_box $die 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        draw_box [$inst getBBox] 2
    }
}
foreach blockage [$block getBlockages] {
    draw_box [$blockage getBBox] 4
}

# Draw each clock net from its driver to its loads: trunk, tree, gates and leaves
set counts {}
set layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        continue
    }
    set source [[$driver getInst] getName]
    set cell [[[$driver getInst] getMaster] getName]
    if {[string match clktrunk* $source] || [string match clktap* $source] || [string match clkport* $source] || [string match clktrim* $source]} {
        set colour 4
        set thickness 3
    } elseif {[string match ICG* $cell]} {
        set colour 6
        set thickness 1
    } else {
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [string match {[SD][DF]F*} [[[$iterm getInst] getMaster] getName]]} {
                set leaf 1
                break
            }
        }
        set colour [expr {$leaf ? 3 : 5}]
        set thickness [expr {$leaf ? 1 : 2}]
    }
    dict incr counts $colour
    dict lappend layers $colour [list $net $driver $thickness]
}

# Draw the trunk last, so that it stays on top
foreach colour {3 6 5 4} {
    foreach entry [expr {[dict exists $layers $colour] ? [dict get $layers $colour] : {}}] {
        lassign $entry net driver thickness
        lassign [$driver getAvgXY] found x1 y1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            lassign [$iterm getAvgXY] found x2 y2
            draw_leg $x1 $y1 $x2 $y2 $colour $thickness
        }
    }
}
if {![dict exists $counts 4]} {
    error "clock_image: no trunk net in $::env(OUT_DIR)/cts.odb"
}

# Write the canvas as an indexed PNG
proc chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set raw ""
foreach line $canvas {
    append raw [binary format c 0] $line
}
set file [open $target wb]
puts -nonewline $file [binary format H* 89504e470d0a1a0a]
puts -nonewline $file [chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
puts -nonewline $file [chunk PLTE [binary format c* $palette]]
puts -nonewline $file [chunk IDAT [zlib compress $raw]]
puts -nonewline $file [chunk IEND ""]
close $file
puts "clock_image: wrote $target, $width x $height pixels"
