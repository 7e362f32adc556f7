#!/usr/bin/env bash
# Scan flush of a netlist: chain trace, Verilator build and shift run
# Usage: tb/scan/scan_flush.sh NETLIST FOLDER [STITCHING_REPORT]
set -u -o pipefail

netlist=$1
folder=$2
report=${3:-}
python=${PYTHON:-python3}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram=$kit/sg13g2_sram/verilog

for file in "$netlist" "$liberty" ${report:+"$report"}; do
    if [ ! -f "$file" ]; then
        echo "scan flush: FAIL, $file is missing"
        exit 1
    fi
done
mkdir -p "$folder"

# Cell models
$python tb/scan/liberty_models.py "$liberty" "$folder/cells.v" || exit 1

# Chains of the netlist. A broken trace still leaves lengths for the run,
# which then shows how the chain misbehaves.
$python tb/scan/scan_chains.py --netlist "$netlist" --liberty "$liberty" --report "$report" \
    --bench-file "$folder/chains.txt" --listing "$folder/listing.txt" | tee "$folder/trace.log"
trace=$?

# Verilator build
start=$(date +%s)
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module scan_flush_tb -Mdir "$folder/obj" -o Vscan_flush_tb -DFUNCTIONAL \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tb/models/sg13g2_slgcp_1.sv "$folder/cells.v" "$netlist" tb/scan/scan_flush_tb.sv \
    >"$folder/build.log" 2>&1
if [ $? -ne 0 ]; then
    tail -20 "$folder/build.log"
    echo "scan flush: FAIL, Verilator build"
    exit 1
fi
built=$(date +%s)

# Shift run with random power-up state
timeout 300 "$folder/obj/Vscan_flush_tb" +chains="$folder/chains.txt" \
    +verilator+rand+reset+2 +verilator+seed+1 >"$folder/run.log" 2>&1
flush=$?
finished=$(date +%s)
grep "^scan flush" "$folder/run.log"
echo "scan flush: build $((built - start)) s, run $((finished - built)) s"

if [ $trace -ne 0 ] || [ $flush -ne 0 ] || ! grep -qx "SCAN FLUSH PASS" "$folder/run.log"; then
    [ $flush -eq 124 ] && echo "scan flush: time-out"
    echo "SCAN FLUSH FAIL"
    exit 1
fi
echo "SCAN FLUSH PASS"
