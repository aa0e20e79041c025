# makes placement.png from build/nfc/3_2_detail.odb, the slices blue, the
# write merge red, the read router orange, the completion queue green, the
# descriptor queue and the dispatcher purple, other cells grey, each region
# outlined:
#   openroad -no_init -exit runs/nfc-regions/placement.tcl
read_db build/nfc/3_2_detail.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set width 1600
set scale [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]
set palette {255 255 255  215 215 215  120 120 120  0 0 0  40 90 220  220 40 40  240 150 20  30 160 60  140 60 180}
set colours [dict create u_slice0 4 u_slice1 4 u_slice2 4 u_slice3 4 u_axi_wr 5 u_axi_rd 6 u_cpl_q 7 u_desc_q 8 u_dispatch 8]

for {set y 0} {$y < $height} {incr y} {
    set row($y) [lrepeat $width 0]
}
proc paint {x0 y0 x1 y1 colour {outline 0}} {
    upvar row row scale scale width width height height
    set left [expr {max(0, int($x0 * $scale))}]
    set right [expr {min($width - 1, int($x1 * $scale))}]
    set bottom [expr {max(0, int($y0 * $scale))}]
    set top [expr {min($height - 1, int($y1 * $scale))}]
    for {set y $bottom} {$y <= $top} {incr y} {
        set line [expr {$height - 1 - $y}]
        for {set x $left} {$x <= $right} {incr x} {
            if {!$outline || $y == $bottom || $y == $top || $x == $left || $x == $right} {
                lset row($line) $x $colour
            }
        }
    }
}

# macros, then cells, then the regions' outlines
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] 1
    }
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set group [$inst getGroup]
    set colour [expr {$group eq "NULL" ? 2 : [dict get $colours [$group getName]]}]
    paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] $colour
}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        paint [$box xMin] [$box yMin] [$box xMax] [$box yMax] 3 1
    }
}

# an indexed PNG
proc chunk {type data} {
    return [binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]
}
set raw ""
for {set y 0} {$y < $height} {incr y} {
    append raw [binary format c 0] [binary format c* $row($y)]
}
set stream [open runs/nfc-regions/placement.png wb]
puts -nonewline $stream [binary format c* {137 80 78 71 13 10 26 10}]
puts -nonewline $stream [chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
puts -nonewline $stream [chunk PLTE [binary format c* $palette]]
puts -nonewline $stream [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $stream [chunk IEND ""]
close $stream
