# two rows of 24 clusters along the strip above the partitions, 282.5 um
# apart; the clusters of the upper row that meet a macro move down beside it
set spare_centres {}
foreach y {924.2 1051.5} {
    for {set column 0} {$column < 24} {incr column} {
        lappend spare_centres [list [expr {20.16 + 282.5 * ($column + 0.5)}] $y]
    }
}
