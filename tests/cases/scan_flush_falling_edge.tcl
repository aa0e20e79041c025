# one flop in the middle of a chain clocked through an inverter, so that it
# passes its bit on in the same cycle and the chain shifts one flop short
set block [ord::get_db_block]

proc scan_driver {iterm} {
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal] && [[$other getInst] findITerm SCD] ne "NULL"} {
            return [$other getInst]
        }
    }
    return ""
}

foreach inst [$block getInsts] {
    set scd [$inst findITerm SCD]
    if {$scd eq "NULL" || [scan_driver $scd] eq ""} {
        continue
    }
    set feeds_scan 0
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "SCD"} {
            set feeds_scan 1
        }
    }
    if {$feeds_scan} {
        break
    }
}

set clock [$inst findITerm CLK]
set clock_net [$clock getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_1] case_clock_inverter]
set inverted [odb::dbNet_create $block case_clock_inverted]
[$inverter findITerm A] connect $clock_net
[$inverter findITerm Y] connect $inverted
$clock disconnect
$clock connect $inverted
puts "case: [$inst getName] clocked on the falling edge"
