#!/usr/bin/env bash
# Reset X-check simulation
set -euo pipefail

cd "$(dirname "$0")/.."
db=${RESET_DB:-build/flow/results/ihp-sg13g2/llrf/base/6_final.odb}
work=${RESET_WORK:-build/reset-xcheck}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "reset-xcheck: FAIL: $*"
  exit 1
}

# Check tools and inputs
for tool in iverilog vvp timeout stdbuf; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
for file in "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" tb/reset/reset_xcheck_tb.v; do
  [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$work"
rm -f "$work/sim.vvp" "$work/sim.log"

# Write the netlist of the database, unless one is given
# RESET_NETLIST takes the synthesized netlist or a copy with a planted fault.
if [ -n "${RESET_NETLIST:-}" ]; then
  netlist=$RESET_NETLIST
else
  command -v openroad >/dev/null || fail "openroad not found"
  [ -f "$db" ] || fail "$db not found"
  netlist=$work/netlist.v
  rm -f "$netlist"
  echo "reset-xcheck: writing the netlist of $db"
  printf '%s\n' "read_db {$db}" "write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} {$netlist}" >"$work/netlist.tcl"
  timeout 600 openroad -no_init -threads 1 -exit "$work/netlist.tcl" >"$work/netlist.log" 2>&1 ||
    { tail -5 "$work/netlist.log"; fail "the netlist was not written"; }
fi
[ -s "$netlist" ] || fail "$netlist not found"
echo "reset-xcheck: simulating $netlist"

# Delay Q in a copy of the kit's cell models
# Icarus evaluates a zero-delay clock tree in delta cycles, so a flop deep
# in the tree would take its neighbour's new Q. A Q delay of 0.1 ns keeps
# every flop on the value from before the edge.
sed -e 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' \
  -e 's/^\(\s*\)buf (Q_N, int_fwire_IQN);/\1buf #0.1 (Q_N, int_fwire_IQN);/' \
  "$cells/sg13g2_stdcell.v" >"$work/cells.v"
[ "$(grep -c 'buf #0.1' "$work/cells.v")" -gt 10 ] || fail "no flop model took the Q delay"

# Compile
# Icarus prints a "sorry" for each ifnone edge path of the kit's specify
# blocks and skips them; timing is not simulated here.
echo "reset-xcheck: compiling"
iverilog -g2012 -o "$work/sim.vvp" -s reset_xcheck_tb "$work/cells.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$netlist" tb/reset/reset_xcheck_tb.v >"$work/compile.log" 2>&1 ||
  { grep -v 'sorry: ifnone' "$work/compile.log" | head -20; fail "compilation stopped"; }

# Apply each reset from an unknown state
echo "reset-xcheck: simulating the resets"
timeout 1200 stdbuf -oL vvp -n "$work/sim.vvp" 2>&1 | tee "$work/sim.log" ||
  fail "simulation stopped or timed out"
grep -q 'RESET FAIL' "$work/sim.log" && fail "$(grep 'RESET FAIL' "$work/sim.log")"
grep -q '^RESET PASS' "$work/sim.log" || fail "the simulation gave no verdict"
echo "reset-xcheck: PASS, no output is unknown after any reset"
