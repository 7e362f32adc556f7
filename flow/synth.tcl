# Synthesis of avs_fmc to sg13g2 cells at the slow corner
yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set slow_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set results $::env(FLOW_RESULTS)
set reports $::env(FLOW_REPORTS)

# Cells and macros as black boxes
read_liberty -lib $slow_lib
set macro_lib_args {}
foreach macro $::env(FLOW_MACROS) {
    set lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -lib $lib
    lappend macro_lib_args -liberty $lib
}

# Top parameters such as LANES=6
set parameters {}
foreach parameter [expr {[info exists ::env(SYNTH_PARAMETERS)] ? $::env(SYNTH_PARAMETERS) : ""}] {
    lappend parameters -G $parameter
}
read_slang -D SYNTHESIS --ignore-assertions --top $::env(FLOW_TOP) {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top $::env(FLOW_TOP)

# Generic synthesis, flat
synth -flatten -top $::env(FLOW_TOP) -run :fine
synth -top $::env(FLOW_TOP) -run fine:check
chformal -remove
delete t:\$print

# Registers are named after the nets they drive, so that equivalence and the
# scan scripts find them under their RTL names.
splitnets
yosys rename -wire t:\$_*DFF*
opt -purge

# Flops and gates
set dont_use {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use { lappend dont_use_args -dont_use $cell }
dfflibmap -liberty $slow_lib {*}$dont_use_args
opt
setundef -zero

# ABC maps for delay without its own buffering: repair_design buffers with
# placement in view, and ABC's buffers would only be removed again.
set period_ps [expr {int($::env(CLOCK_PERIOD) * 1000)}]
abc -liberty $slow_lib {*}$dont_use_args -D $period_ps \
    -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
splitnets
opt_clean -purge

# One tie cell for each constant pin, placed beside its load
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_2 A X
opt_clean

# Reports
tee -o $reports/synth_check.txt check
check -assert -mapped
tee -o $reports/synth_stat.txt stat -liberty $slow_lib {*}$macro_lib_args
tee -o $reports/synth_logic.txt stat -liberty $slow_lib \
    t:* t:sg13g2_buf_* %d t:sg13g2_tiehi %d t:sg13g2_tielo %d t:RM_IHPSG13_* %d

write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v
