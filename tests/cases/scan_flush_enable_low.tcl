# one flop in the middle of a chain with its scan enable tied low, so that it
# takes its functional input while the chain shifts
set block [ord::get_db_block]

set picked ""
foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL"} {
        continue
    }
    foreach other [[$scd getNet] getITerms] {
        if {[$other isOutputSignal] && [[$other getInst] findITerm SCD] ne "NULL"} {
            set picked $inst
        }
    }
    if {$picked ne ""} {
        break
    }
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] case_enable_tie]
set low [odb::dbNet_create $block case_enable_low]
[$tie findITerm L_LO] connect $low
set enable [$picked findITerm SCE]
$enable disconnect
$enable connect $low
puts "case: [$picked getName] with its scan enable tied low"
