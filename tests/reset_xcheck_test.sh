#!/usr/bin/env bash
# Reset check on a register without reset

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
base=${RESET_TEST_DIR:-$root/build/reset_xcheck_test}
passed=0
failed=0

# Record one expectation
expect() {
  local name=$1 ok=$2 detail=$3
  if [ "$ok" = 1 ]; then
    echo "PASS: $name: $detail"
    passed=$((passed + 1))
  else
    echo "FAIL: $name: $detail"
    failed=$((failed + 1))
  fi
}

finish() {
  echo "reset_xcheck_test: $passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit
}

# Copy the sources that the check reads
mkdir -p "$base"
rm -rf "$base"/run.*
work=$(mktemp -d "$base/run.XXXXXX")
echo "reset_xcheck_test: copies in $work"
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json")
copied=1
for copy in good bad; do
  for file in design.json "${files[@]}" tb/fakeram_256x128.sv tests/reset_xcheck_tb.sv; do
    mkdir -p "$work/$copy/$(dirname "$file")"
    cp "$root/$file" "$work/$copy/$file" || copied=0
  done
done
expect copy $copied "${#files[@]} RTL files, the SRAM model and the reset bench"
[ "$copied" = 1 ] || finish

# Drop quad_valid from the reset branch of the quad formatter
# The edit must match exactly one line inside an if (rst) branch, so that the test cannot pass
# on a copy that was never changed.
python3 - "$work/bad/rtl/scl_quad.sv" 2>&1 <<'EOF'
import re
import sys

path = sys.argv[1]
text = open(path).read()
pattern = re.compile(r"(if \(rst\) begin\n(?:[ \t]+\w+ <= [^;\n]+;\n)*?)[ \t]+quad_valid <= 1'b0;\n")
matches = pattern.findall(text)
if len(matches) != 1:
    sys.exit(f"edit: {len(matches)} reset assignments of quad_valid in {path}, expected exactly 1")
open(path, "w").write(pattern.sub(r"\1", text))
print(f"edit: quad_valid no longer reset in {path}")
EOF
edited=$?
if [ "$edited" -eq 0 ] && cmp -s "$root/rtl/scl_quad.sv" "$work/bad/rtl/scl_quad.sv"; then
  echo "edit: the copy is unchanged"
  edited=1
fi
diff "$root/rtl/scl_quad.sv" "$work/bad/rtl/scl_quad.sv"
expect edit $([ "$edited" -eq 0 ] && echo 1 || echo 0) "quad_valid taken out of the reset branch of scl_quad"
[ "$edited" -eq 0 ] || finish

# Run the check on the unchanged copy
echo "reset_xcheck_test: reset_xcheck on the unchanged copy"
start=$SECONDS
bash "$root/scripts/reset_xcheck.sh" "$work/good" > "$work/good.log" 2>&1
status=$?
grep "^reset_xcheck" "$work/good.log"
expect good_exit $([ "$status" -eq 0 ] && echo 1 || echo 0) "exit $status after $((SECONDS - start)) s, log $work/good.log"
expect good_verdict $(grep -q "^reset_xcheck: PASS$" "$work/good.log" && echo 1 || echo 0) "the check passes the unchanged copy"

# Run the check on the copy without the reset
echo "reset_xcheck_test: reset_xcheck on the copy without the quad_valid reset"
start=$SECONDS
bash "$root/scripts/reset_xcheck.sh" "$work/bad" > "$work/bad.log" 2>&1
status=$?
grep -m 3 -E "^(reset_xcheck|XCHECK)" "$work/bad.log"
expect bad_exit $([ "$status" -ne 0 ] && echo 1 || echo 0) "exit $status after $((SECONDS - start)) s, log $work/bad.log"
line=$(grep -m 1 -E "^XCHECK FAIL at .* quad_valid x" "$work/bad.log")
expect bad_line $([ -n "$line" ] && echo 1 || echo 0) "${line:-no XCHECK FAIL line shows quad_valid unknown}"
line=$(grep -m 1 "^reset_xcheck: FAIL: a control output is unknown after reset" "$work/bad.log")
expect bad_verdict $([ -n "$line" ] && echo 1 || echo 0) "${line:-the check gave no unknown-output verdict}"

finish
