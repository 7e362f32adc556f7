# OpenROAD's antenna figures of named nets, layer by layer, for comparison
# with the kit's antenna decks (make antenna-strict):
#   ANT_DB=DATABASE ANT_NETS="net1 net2" openroad -no_init -exit flow/antenna_nets.tcl
# A net that the database does not have fails the script.
read_db $::env(ANT_DB)
set block [ord::get_db_block]
foreach name $::env(ANT_NETS) {
    if {[$block findNet $name] eq "NULL"} {
        puts "\[ERROR FLOW-ANT\] no net $name in $::env(ANT_DB)"
        exit 1
    }
    puts "=== $name"
    check_antennas -net $name -verbose
}
