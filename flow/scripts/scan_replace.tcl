source $::env(NFC_ROOT)/flow/scripts/load.tcl
load_stage

# every flop becomes its scan twin with the enable on scan_en, and scan data
# inputs are tied low until placement has ordered the chains
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}
set low [odb::dbNet_create $block scan_data_low]
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_data_tie]
[$tie findITerm L_LO] connect $low

set replaced 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(dfrbpq?_\d)$} $master_name -> kind]} {
        continue
    }
    set scan_master [$db findMaster sg13g2_s$kind]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_en
    [$scan findITerm SCD] connect $low
    incr replaced
}
if {$replaced == 0} {
    error "no flop to replace"
}
puts "scan: replaced $replaced flops"

save_stage
