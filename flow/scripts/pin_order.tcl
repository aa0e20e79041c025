# usage: make pin-order, or [CHANNEL_DATABASE=... TOP_DATABASE=... OUT=...]
# openroad -no_init -exit flow/scripts/pin_order.tcl from the project root
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set channel_database [setting CHANNEL_DATABASE build/nfc_channel/6_final.odb]
set top_database [setting TOP_DATABASE build/nfc/6_final.odb]
set out [setting OUT doc/pin_order.rst]

proc open_block {file} {
    if {![file readable $file]} {
        error "no database $file"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return [[$db getChip] getBlock]
}

# signal pins of a block by edge, west to east: x of the pin's centre from
# the die's west edge, name, layer, width and height in um
proc edge_pins {block} {
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set edges [dict create north {} south {} east {} west {}]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {[$box yMax] >= [$die yMax]} {
            set edge north
        } elseif {[$box yMin] <= [$die yMin]} {
            set edge south
        } elseif {[$box xMax] >= [$die xMax]} {
            set edge east
        } else {
            set edge west
        }
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu - double([$die xMin]) / $dbu}]
        dict lappend edges $edge [list $x [$bterm getName] [[$box getTechLayer] getName] \
            [expr {double([$box getDX]) / $dbu}] [expr {double([$box getDY]) / $dbu}]]
    }
    foreach edge [dict keys $edges] {
        dict set edges $edge [lsort -real -index 0 [dict get $edges $edge]]
    }
    return $edges
}

# consecutive pins of one port with bits one apart, on one layer, as rows:
# first and last position on the edge, port, bits, layer, first and last x
proc runs {pins} {
    set rows {}
    set index 0
    foreach pin $pins {
        incr index
        lassign $pin x name layer
        if {![regexp {^(.*)\[(\d+)\]$} $name -> port bit]} {
            set port $name
            set bit ""
        }
        if {[llength $rows]} {
            lassign [lindex $rows end] first last run_port first_bit last_bit run_layer first_x last_x
            set step [expr {$first_bit eq "" || $last_bit eq "" ? "" : $last_bit - $first_bit}]
            if {$bit ne "" && $last_bit ne "" && $port eq $run_port && $layer eq $run_layer
                && abs($bit - $last_bit) == 1 && ($step eq "" || $step == 0 || ($bit - $last_bit) * $step > 0)} {
                lset rows end [list $first $index $port $first_bit $bit $layer $first_x $x]
                continue
            }
        }
        lappend rows [list $index $index $port $bit $bit $layer $x $x]
    }
    return $rows
}

proc span {first last} {
    return [expr {$first == $last ? $first : "$first to $last"}]
}

proc table {title name rows} {
    set lines [list ".. list-table:: $title" "   :name: $name" "   :header-rows: 1" ""]
    lappend lines "   * - pins" "     - port" "     - bits" "     - layer" "     - x of first, um" "     - x of last, um"
    foreach row $rows {
        lassign $row first last port first_bit last_bit layer first_x last_x
        set bits [expr {$first_bit eq "" ? "" : [span $first_bit $last_bit]}]
        lappend lines "   * - [span $first $last]" "     - ``$port``" [string trimright "     - $bits"] "     - $layer" \
            [format "     - %.2f" $first_x] [format "     - %.2f" $last_x]
    }
    return [join $lines \n]
}

proc group_of {port} {
    foreach {pattern group} {m_axi_* axi4 desc_* descriptors cpl_* completions ring_in_* ring ring_out_* ring} {
        if {[string match $pattern $port]} {
            return $group
        }
    }
    return control
}

# interfaces along an edge, west to east
proc sequence {rows} {
    set names {}
    foreach row $rows {
        set port [lindex $row 2]
        foreach {pattern name} {
            m_axi_aw* "AXI4 write" m_axi_w* "AXI4 write" m_axi_b* "AXI4 write"
            m_axi_ar* "AXI4 read" m_axi_r* "AXI4 read" desc_* descriptors cpl_* completions
            cmd_* commands wr_* "program data" rd_* "read data" ring_in_* ring ring_out_* ring
            scan_* scan phy* PHY * "clocks and resets"
        } {
            if {[string match $pattern $port]} {
                break
            }
        }
        if {[lindex $names end] ne $name} {
            lappend names $name
        }
    }
    return [join $names ", "]
}

proc pin_shapes {edges} {
    set shapes {}
    dict for {edge pins} $edges {
        foreach pin $pins {
            lappend shapes [format "%s, %.2f x %.2f um" [lindex $pin 2] [lindex $pin 3] [lindex $pin 4]]
        }
    }
    return [lsort -unique $shapes]
}

set channel [open_block $channel_database]
set top [open_block $top_database]
set channel_edges [edge_pins $channel]
set top_edges [edge_pins $top]
foreach {level edges} [list nfc $top_edges nfc_channel $channel_edges] {
    foreach edge {east west} {
        if {[llength [dict get $edges $edge]]} {
            error "$level has pins on its $edge edge: [lmap pin [dict get $edges $edge] {lindex $pin 1}]"
        }
    }
}

# the top's north edge by interface, each in its own rows
set top_north [runs [dict get $top_edges north]]
set grouped [dict create axi4 {} descriptors {} completions {} ring {} control {}]
foreach row $top_north {
    dict lappend grouped [group_of [lindex $row 2]] $row
}

# each PHY pin of the top against the partition pin it serves
set dbu [$top getDbUnitsPerMicron]
set top_west [expr {double([[$top getDieArea] xMin]) / $dbu}]
set offset 0.0
set partitions {}
set orients {}
foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] ne "nfc_channel"} {
        continue
    }
    regexp {(\d+)$} [$inst getName] -> number
    lappend partitions [format "``%s`` at x = %.2f um" [$inst getName] [expr {double([[$inst getBBox] xMin]) / $dbu}]]
    lappend orients [$inst getOrient]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match phy_* $pin]} {
            continue
        }
        set box [$iterm getBBox]
        set partition_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu - $top_west}]
        set port [string map [list phy_ phy${number}_] $pin]
        set top_x ""
        foreach pin_row [dict get $top_edges south] {
            if {[lindex $pin_row 1] eq $port} {
                set top_x [lindex $pin_row 0]
            }
        }
        if {$top_x eq ""} {
            error "no south pin $port under [$inst getName]"
        }
        set offset [expr {max($offset, abs($top_x - $partition_x))}]
    }
}

set channel_die [$channel getDieArea]
set channel_width [expr {double([$channel_die dx]) / [$channel getDbUnitsPerMicron]}]
set top_width [expr {double([[$top getDieArea] dx]) / $dbu}]
set shapes [lsort -unique [concat [pin_shapes $top_edges] [pin_shapes $channel_edges]]]

set bit_order "with bit 0 of every bus at its west end"
foreach row [concat $top_north [runs [dict get $top_edges south]] [runs [dict get $channel_edges north]]] {
    if {[lindex $row 3] ne "" && [lindex $row 4] < [lindex $row 3]} {
        set bit_order "with each bus in the bit order of its table"
    }
}

set text [list \
"Pin order" \
"=========" \
"" \
"This page is generated by ``flow/scripts/pin_order.tcl`` from the routed databases" \
"(``[file tail $top_database]`` of ``nfc`` and of ``nfc_channel``) and is regenerated with" \
"``make pin-order``[expr {[info exists ::env(RUNS)] && $::env(RUNS) ne "" ? "; this copy is from $::env(RUNS)" : ""}]." \
"The floorplan check compares each level's pins with it, so a pin that" \
"leaves this order, edge or layer fails the check." \
"" \
"Every signal pin is a rectangle at the die edge ([join $shapes {; }]). Positions are the x" \
"of the pin's centre from the west edge of the level's die, in um. The column \"pins\" counts" \
"the pins of one edge from west to east, and a bus runs one pin per step with its bits in the" \
"order given. Supply pins are straps, described in the integration notes." \
"" \
"Subsystem north edge" \
"--------------------" \
"" \
[format "The north edge of ``nfc`` (%.2f um wide) carries %d pins. From west to east they are:" $top_width [llength [dict get $top_edges north]]] \
"[sequence $top_north]. The AXI4 master is in the buffer manager's bit order and the" \
"descriptor, completion and ring pins in the CPU complex's, $bit_order. The tables give the" \
"interfaces in that order of the neighbours, each from west to east." \
"" \
[table "AXI4 master" nfc-north-axi4 [dict get $grouped axi4]] \
"" \
[table "Descriptors" nfc-north-descriptors [dict get $grouped descriptors]] \
"" \
[table "Completions" nfc-north-completions [dict get $grouped completions]] \
"" \
[table "Register ring" nfc-north-ring [dict get $grouped ring]] \
"" \
[table "Clocks, resets and scan" nfc-north-control [dict get $grouped control]] \
"" \
"Subsystem south edge" \
"--------------------" \
"" \
[format "The south edge of ``nfc`` carries the four PHY ports, %d pins. Each ``phyN_*`` pin lies" [llength [dict get $top_edges south]]] \
[format "directly under the matching ``phy_*`` pin of ``u_chanN``, at most %.2f um from it in x." $offset] \
"The partitions are placed in orientation [join [lsort -unique $orients] {, }], with their west" \
"edges as follows: [join $partitions {, }]." \
"" \
[table "PHY ports" nfc-south [runs [dict get $top_edges south]]] \
"" \
"Partition north edge" \
"--------------------" \
"" \
[format "The north edge of ``nfc_channel`` (%.2f um wide) carries %d pins. From west to east they" $channel_width [llength [dict get $channel_edges north]]] \
"are: [sequence [runs [dict get $channel_edges north]]]. Positions are the same in all four" \
"instances, relative to the partition's west edge." \
"" \
[table "Partition north edge" nfc_channel-north [runs [dict get $channel_edges north]]] \
"" \
"Partition south edge" \
"--------------------" \
"" \
[format "The south edge of ``nfc_channel`` carries the %d PHY pins, centred in the gap between the" [llength [dict get $channel_edges south]]] \
"page buffers." \
"" \
[table "Partition south edge" nfc_channel-south [runs [dict get $channel_edges south]]] \
]

# paragraphs of prose wrapped at 100 columns, tables and headings as they are
proc wrap {paragraph} {
    set lines {}
    set line ""
    foreach word [split $paragraph " "] {
        if {$line ne "" && [string length "$line $word"] > 100} {
            lappend lines $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    lappend lines $line
    return [join $lines \n]
}
set blocks {}
foreach block [split [string map [list \n\n \x01] [join $text \n]] \x01] {
    if {[regexp {^(\.\. | |[^\n]*\n[=-]+$)} $block] || ![string match "*\n*" $block] && [string length $block] <= 100} {
        lappend blocks $block
    } else {
        lappend blocks [wrap [string map {\n " "} $block]]
    }
}

set stream [open $out w]
puts $stream [join $blocks \n\n]
close $stream
puts "pin order of [llength [dict get $top_edges north]] + [llength [dict get $top_edges south]] top pins and\
    [llength [dict get $channel_edges north]] + [llength [dict get $channel_edges south]] partition pins in $out"
