# Bad input for the targets check: a misplaced pin and SRAMs without their lead
read_db $::env(FAULT_IN)
set block [ord::get_db_block]

# pred_valid from the east edge to the west edge
place_pin -pin_name pred_valid -layer Metal3 -location {0 200} -force_to_die_boundary

# SRAM clock pins onto the leaf net of the pred_valid register
set leaf NULL
foreach inst [$block getInsts] {
    if {[string match {u_avg.pred_valid$*} [$inst getName]]} {
        set leaf [[$inst findITerm CLK] getNet]
    }
}
if {$leaf eq "NULL"} {
    error "targets fault: no pred_valid register"
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm A_CLK]
        $pin disconnect
        $pin connect $leaf
    }
}
puts "targets fault: SRAM clock pins moved to [$leaf getName]"

write_db $::env(FAULT_OUT)
