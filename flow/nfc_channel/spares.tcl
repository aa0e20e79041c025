# a grid of 12 by 4 clusters over the logic band above the page buffers'
# keep-out, 138.4 um by 144.3 um apart, so that no register stands more than
# about 145 um from a cluster's centre
set spare_centres {}
foreach row {0 1 2 3} {
    for {set column 0} {$column < 12} {incr column} {
        lappend spare_centres [list [expr {9.6 + 138.4 * ($column + 0.5)}] [expr {212.68 + 144.3 * ($row + 0.5)}]]
    }
}
