# spares_*.png: the macros and the spare clusters of a placed database, every
# other cell and the placement regions left out; run as
#   QT_QPA_PLATFORM=offscreen DATABASE=build/nfc_channel/3_2_detail.odb OUT=runs/nfc-1.1/spares_nfc_channel.png \
#     openroad -no_init -exit runs/nfc-1.1/picture.tcl
# with AREA (x0 y0 x1 y1 in um) for a part of the die
read_db $::env(DATABASE)
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
set area [expr {[info exists ::env(AREA)] ? [list -area $::env(AREA)] : {}}]
save_image {*}$area -width 2400 -display_option {{Nets/*} false} -display_option {{Misc/Regions} false} $::env(OUT)
