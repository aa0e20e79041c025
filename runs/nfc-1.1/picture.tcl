# spares_LEVEL.png: the macros and the spare clusters of a placed database,
# every other cell left out; run as
#   QT_QPA_PLATFORM=offscreen DATABASE=build/nfc_channel/3_2_detail.odb OUT=runs/nfc-1.1/spares_nfc_channel.png \
#     openroad -no_init -exit runs/nfc-1.1/picture.tcl
read_db $::env(DATABASE)
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] && ![[$inst getMaster] isBlock]} {
        odb::dbInst_destroy $inst
    }
}
save_image -width 1400 -display_option {{Nets/*} false} $::env(OUT)
