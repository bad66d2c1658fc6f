#!/usr/bin/env bash
# Scan flush on broken chains

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
input=${1:-${SCAN_INPUT:-$root/build/orfs/results/asap7/discovery_scl/base/6_final.odb}}
out=${SCAN_TEST_DIR:-$root/build/scan_flush_test}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
mkdir -p "$out/reference"
out=$(cd "$out" && pwd)

fail() {
  echo "scan_flush_test: FAIL: $*"
  exit 1
}

# Find the tools and the input
for tool in openroad awk; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -f "$input" ] || fail "no database or netlist at $input"
input=$(cd "$(dirname "$input")" && pwd)/$(basename "$input")

# Trace the intact chains
echo "scan_flush_test: tracing the chains of $input"
if ! SCAN_INPUT="$input" SCAN_DIR="$out/reference" PLATFORM_DIR="$platform" \
    timeout 900 openroad -exit -no_splash "$root/scripts/scan_chains.tcl" >"$out/reference/trace.log" 2>&1; then
  tail -n 20 "$out/reference/trace.log"
  fail "the chain trace did not finish"
fi
netlist=$input
case "$input" in
  *.odb) netlist=$out/reference/netlist.v ;;
esac
order=$out/reference/chain_order.txt
[ -s "$order" ] && [ -f "$netlist" ] || fail "the trace wrote no chain list or netlist"

# Name the flop at a fraction of a chain's length
flop_at() {
  awk -v chain="$1" -v fraction="$2" '
    $1 == chain { names[$2] = $3; count++ }
    END {
      if (count < 3) exit 1
      print names[int(count * fraction) + 1]
    }' "$order"
}

# Rewrite the SI connections of named flops
# Each argument is a flop and the net text that its SI takes, or the flop whose SI net it takes.
rewire() {
  awk -v mode="$1" -v first="$2" -v second="${3:-}" '
    function scan_input() {
      if (!match($0, /\.SI\([^)]*\)/)) return ""
      return substr($0, RSTART + 4, RLENGTH - 5)
    }
    function replace(text) {
      match($0, /\.SI\([^)]*\)/)
      $0 = substr($0, 1, RSTART - 1) ".SI(" text ")" substr($0, RSTART + RLENGTH)
    }
    /^ [A-Za-z]/ {
      flop = ""
      if ($1 ~ /^SDFH/) {
        flop = $2
        sub(/^\\/, "", flop)
      }
    }
    NR == FNR {
      if (/\.SI\(/ && flop == first) { net[first] = scan_input() }
      if (/\.SI\(/ && flop == second) { net[second] = scan_input() }
      next
    }
    /\.SI\(/ && flop == first {
      replace(mode == "open" ? "" : net[second])
      done++
    }
    /\.SI\(/ && flop == second && mode == "swap" {
      replace(net[first])
      done++
    }
    { print }
    END { exit done != (mode == "swap" ? 2 : 1) }' "$netlist" "$netlist"
}

# Run scan_flush on a broken copy and hold its chain results to the expectation
check_case() {
  local name=$1 expected=$2
  local status=0
  echo "scan_flush_test: $name: running scan_flush, failures expected on chains: $expected"
  SCAN_DIR="$out/$name" bash "$root/scripts/scan_flush.sh" "$out/$name.v" >"$out/$name.log" 2>&1 || status=$?
  grep -E '^scan_flush: [0-7] |^chain [0-7]: |FAIL' "$out/$name.log" | sed "s/^/scan_flush_test: $name: /"
  [ "$status" -ne 0 ] || fail "$name: scan_flush passed the broken netlist"
  grep -q "^SCAN FLUSH " "$out/$name/run.log" 2>/dev/null || fail "$name: the simulation did not run (log in $out/$name.log)"
  for chain in 0 1 2 3 4 5 6 7; do
    if [[ " $expected " == *" $chain "* ]]; then
      grep -qE "^scan_flush: $chain +.*FAIL" "$out/$name.log" || fail "$name: chain $chain is not reported as failing"
      grep -q "^chain $chain: FAIL" "$out/$name/run.log" || fail "$name: the simulation passes chain $chain"
    else
      grep -qE "^scan_flush: $chain +.* PASS$" "$out/$name.log" || fail "$name: chain $chain fails, but it is intact"
    fi
  done
  echo "scan_flush_test: $name: scan_flush fails on chains $expected, as expected"
}

# Leave the SI of a flop in the middle of chain 6 open
open_flop=$(flop_at 6 0.5) || fail "chain 6 has too few flops"
echo "scan_flush_test: open_si: leaving SI of $open_flop open"
rewire open "$open_flop" >"$out/open_si.v" || fail "could not open SI of $open_flop"
check_case open_si 6
grep -qE "^chain 6: FAIL, .*, [1-9][0-9]* unknown" "$out/open_si/run.log" \
  || fail "open_si: the open SI gives no unknown at scan_out[6]"

# Swap the SI nets of two flops in chains 1 and 3
first=$(flop_at 1 0.6) || fail "chain 1 has too few flops"
second=$(flop_at 3 0.2) || fail "chain 3 has too few flops"
echo "scan_flush_test: swapped_si: swapping SI of $first and $second"
rewire swap "$first" "$second" >"$out/swapped_si.v" || fail "could not swap SI of $first and $second"
check_case swapped_si "1 3"

echo "scan_flush_test: PASS"
