#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail

cd "$(dirname "$0")/.."
db=${SCAN_DB:-build/flow/results/ihp-sg13g2/llrf/base/6_final.odb}
work=${SCAN_WORK:-build/scan-sim}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "scan-sim: FAIL: $*"
  exit 1
}

# Check tools and inputs
for tool in openroad iverilog vvp timeout stdbuf; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
for file in "$db" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" tb/scan/chains.tcl tb/scan/scan_shift_tb.v; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$work"
rm -f "$work/netlist.v" "$work/chains.txt" "$work/sim.vvp" "$work/sim.log"

# Write the netlist and trace the chains
echo "scan-sim: writing the netlist of $db"
SCAN_DB=$db SCAN_NETLIST=$work/netlist.v SCAN_CHAINS=$work/chains.txt \
  timeout 600 openroad -no_init -threads 1 -exit tb/scan/chains.tcl >"$work/chains.log" 2>&1 ||
  { tail -5 "$work/chains.log"; fail "chain tracing stopped"; }
grep '^scan:' "$work/chains.log"
[ "$(wc -l <"$work/chains.txt")" -eq 8 ] || fail "$work/chains.txt does not list eight chains"

# Simulate another netlist of the same database, for a planted fault
netlist=${SCAN_NETLIST:-$work/netlist.v}
[ -f "$netlist" ] || fail "$netlist not found"
echo "scan-sim: simulating $netlist"

# Delay Q in a copy of the kit's cell models
# Icarus evaluates a zero-delay clock tree in delta cycles, so a flop deep
# in the tree would take its neighbour's new Q. A Q delay of 0.1 ns keeps
# every flop on the value from before the edge.
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
  -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' \
  "$cells/sg13g2_stdcell.v" >"$work/cells.v"
[ "$(grep -c 'buf #0.1' "$work/cells.v")" -gt 10 ] || fail "no flop model took the Q delay"

# Compile
# Icarus runs the kit's own Verilog models, the clock gate and the SRAMs
# included, which Liberty-derived models for Verilator would lack. It prints
# a "sorry" for each ifnone edge path of the kit's specify blocks and skips
# them, since no timing is simulated here.
echo "scan-sim: compiling"
iverilog -g2012 -o "$work/sim.vvp" -s scan_shift_tb "$work/cells.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$netlist" tb/scan/scan_shift_tb.v >"$work/compile.log" 2>&1 ||
  { grep -v 'sorry: ifnone' "$work/compile.log" | head -20; fail "compilation stopped"; }

# Shift every chain
echo "scan-sim: shifting"
timeout 1800 stdbuf -oL vvp -n "$work/sim.vvp" +chains="$work/chains.txt" 2>&1 | tee "$work/sim.log" ||
  fail "simulation stopped or timed out"
grep -q 'SCAN FAIL' "$work/sim.log" && fail "$(grep 'SCAN FAIL' "$work/sim.log")"
grep -q '^SCAN PASS' "$work/sim.log" || fail "the simulation gave no verdict"
echo "scan-sim: PASS, every chain shifts its pattern"
