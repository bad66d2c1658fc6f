#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
input=${1:-${SCAN_INPUT:-$root/build/orfs/results/asap7/discovery_scl/base/6_final.odb}}
out=${SCAN_DIR:-$root/build/scan_flush}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
mkdir -p "$out"
out=$(cd "$out" && pwd)

fail() {
  echo "scan_flush: FAIL: $*"
  exit 1
}

# Find the tools and the input
for tool in openroad yosys iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -f "$input" ] || fail "no database or netlist at $input"
[ -d "$platform/lib/NLDM" ] || fail "no ASAP7 Liberty files under $platform"
input=$(cd "$(dirname "$input")" && pwd)/$(basename "$input")
echo "scan_flush: input $input"
echo "scan_flush: work folder $out"
start=$SECONDS

# Trace the chains, and write the netlist from a database
echo "scan_flush: tracing the chains with openroad"
rm -f "$out"/{chains.txt,chain_order.txt,scan_chains.svh,netlist.v,cells.v,clock_gates.v,scan_flush.vvp,run.log}
if ! SCAN_INPUT="$input" SCAN_DIR="$out" PLATFORM_DIR="$platform" \
    timeout 900 openroad -exit -no_splash "$root/scripts/scan_chains.tcl" >"$out/trace.log" 2>&1; then
  tail -n 20 "$out/trace.log"
  fail "the chain trace did not finish (log in $out/trace.log)"
fi
[ -f "$out/chains.txt" ] && [ -f "$out/scan_chains.svh" ] || fail "the chain trace wrote no report"
netlist=$input
case "$input" in
  *.odb) netlist=$out/netlist.v ;;
esac
[ -f "$netlist" ] || fail "no netlist at $netlist"
grep '^Scan:' "$out/trace.log" | sed 's/^Scan: /scan_flush: /'

# Make the cell models from the Liberty functions
echo "scan_flush: making cell models from the Liberty files"
commands=""
for group in AO INVBUF OA SEQ SIMPLE; do
  for vt in LVT RVT SLVT; do
    for file in "$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*; do
      [ -f "$file" ] || fail "no Liberty file for $group $vt"
      commands+="read_liberty -ignore_miss_func $file; "
    done
  done
done
if ! yosys -q -p "$commands write_verilog -noattr $out/cells.v" >"$out/cells.log" 2>&1; then
  tail -n 20 "$out/cells.log"
  fail "yosys could not make the cell models (log in $out/cells.log)"
fi

# Model the clock gates, which the Liberty gives only as a state table
gates=$(grep -oE '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' "$netlist" | tr -d ' ' | sort -u || true)
for cell in $gates; do
  cat <<EOF
module $cell (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK;
  input ENA;
  input SE;
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

EOF
done >"$out/clock_gates.v"
echo "scan_flush: clock gate models written for" $gates

# Check that every master in the netlist has a model
defined=$(cat "$out/cells.v" "$out/clock_gates.v" "$root/tb/fakeram_256x128.sv" | grep -oE '^module +[A-Za-z0-9_]+' | awk '{print $2}' | sort -u)
used=$(grep -oE '^ +[A-Za-z][A-Za-z0-9_]* +[^ (]+ +\(' "$netlist" | awk '{print $1}' | sort -u)
missing=$(comm -23 <(echo "$used") <(echo "$defined"))

# Give tap, fill and decap cells in a netlist an empty model
for cell in $(echo "$missing" | grep -E '^(TAPCELL|FILLER|DECAP)' || true); do
  echo "module $cell (); endmodule"
done >>"$out/clock_gates.v"
missing=$(echo "$missing" | grep -vE '^(TAPCELL|FILLER|DECAP)' || true)
[ -z "$missing" ] || fail "no model for $(echo $missing)"

# Build the simulation
echo "scan_flush: building with $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -o "$out/scan_flush.vvp" -s scan_flush_tb -I "$out" \
    "$root/tests/scan_flush_tb.sv" "$out/cells.v" "$out/clock_gates.v" "$root/tb/fakeram_256x128.sv" \
    "$netlist" >"$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  fail "the simulation does not build (log in $out/build.log)"
fi

# Shift with test_mode and scan_en high
echo "scan_flush: shifting"
status=0
timeout 1200 vvp -n "$out/scan_flush.vvp" 2>&1 | tee "$out/run.log" || status=$?
[ "$status" -eq 0 ] || fail "vvp ended with status $status"

# Report each chain
failed=""
printf 'scan_flush: %-5s %-7s %6s %-8s %s\n' chain clock flops scan_out result
while read -r chain clock length invert fault; do
  [ "$chain" = unchained ] && continue
  result=PASS
  if [ "$length" -eq 0 ]; then
    result="FAIL no flops"
  elif ! grep -q "^chain $chain: PASS" "$out/run.log"; then
    result="FAIL simulation"
  fi
  if [ "$fault" != traced ]; then
    result="${result/PASS/FAIL}, trace: $fault"
  fi
  [ "$result" = PASS ] || failed+=" $chain"
  printf 'scan_flush: %-5s %-7s %6s %-8s %s\n' "$chain" "$clock" "$length" \
    "$([ "$invert" = 1 ] && echo inverted || echo true)" "$result"
done <"$out/chains.txt"
unchained=$(awk '$1 == "unchained" {print $2}' "$out/chains.txt")
echo "scan_flush: $(awk '$1 == "unchained" {print $2, $3, $4}' "$out/chains.txt") scan flops are on no chain"
echo "scan_flush: finished in $((SECONDS - start)) s"

grep -q "^SCAN FLUSH " "$out/run.log" || fail "the testbench did not finish (log in $out/run.log)"
[ -z "$failed" ] || fail "failing chains:$failed"
[ "$unchained" = 0 ] || fail "$unchained scan flops are on no chain"
grep -q "^SCAN FLUSH PASS$" "$out/run.log" || fail "the testbench reports a failure (log in $out/run.log)"
echo "scan_flush: PASS"
