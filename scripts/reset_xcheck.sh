#!/usr/bin/env bash
# Four-state reset check

set -euo pipefail

# Check this checkout, or the copy given as the first argument
root=$(cd "${1:-$(dirname "$0")/..}" && pwd)
out="$root/build/reset_xcheck"
mkdir -p "$out"

fail() {
  echo "reset_xcheck: FAIL: $*"
  exit 1
}

# Find the tools
command -v iverilog >/dev/null || fail "iverilog is not installed"
command -v vvp >/dev/null || fail "vvp is not installed"
command -v python3 >/dev/null || fail "python3 is not installed"
echo "reset_xcheck: $(iverilog -V 2>&1 | head -n 1)"

# Take the RTL files from design.json
[ -f "$root/design.json" ] || fail "no design.json in $root"
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
  || fail "design.json has no file list"
[ "${#files[@]}" -gt 0 ] || fail "design.json lists no RTL file"
sources=()
for file in "${files[@]}" tb/fakeram_256x128.sv tests/reset_xcheck_tb.sv; do
  [ -f "$root/$file" ] || fail "missing $file"
  sources+=("$root/$file")
done

# Build
echo "reset_xcheck: building ${#sources[@]} files into $out"
if ! iverilog -g2012 -o "$out/reset_xcheck.vvp" -s reset_xcheck_tb "${sources[@]}" >"$out/build.log" 2>&1; then
  cat "$out/build.log"
  fail "the simulation does not build (log in $out/build.log)"
fi

# Run, printing the bench's progress
echo "reset_xcheck: running"
status=0
timeout 600 vvp -n "$out/reset_xcheck.vvp" 2>&1 | tee "$out/run.log" || status=$?
[ "$status" -eq 0 ] || fail "vvp ended with status $status"
if grep -q "XCHECK FAIL" "$out/run.log"; then
  fail "a control output is unknown after reset (log in $out/run.log)"
fi
grep -q "^XCHECK PASS$" "$out/run.log" || fail "the bench did not finish (log in $out/run.log)"
echo "reset_xcheck: PASS"
