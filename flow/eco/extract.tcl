# Parasitics of the frozen wires with the updated extraction rules, in a
# session of its own, since extraction drops the router's patches. The
# frozen database is extracted, not the swapped one: a swapped cell's pins
# no longer meet the wires, and extraction would leave them out of the SPEF.
source flow/common.tcl

read_db $::env(ECO_FROZEN_DB)
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/6_eco_nominal.spef
