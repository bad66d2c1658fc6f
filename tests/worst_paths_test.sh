#!/usr/bin/env bash
# Worst path classes on a bad class table

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/orfs/results/asap7/discovery_scl/base
database=${1:-$results/6_final.odb}
parasitics=${2:-$results/6_final.spef}
work=${WORST_PATHS_TEST_DIR:-$root/build/worst_paths_test}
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
    echo "worst_paths_test: $passed passed, $failed failed"
    [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
    exit
}

# Use a build folder of its own
# The target writes its reports under BUILD, so the reports of the good run in build/ stay as they are.
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
found=1
for file in "$database" "$parasitics"; do
    [ -f "$file" ] || found=0
done
expect inputs $found "database $database, parasitics $parasitics"
[ "$found" = 1 ] || finish

# Write a table with one good class and three bad ones
# The end pattern of missing_cells names no register, the axial sums never reach the diagonal
# pass, and the last line has no end patterns.
tab=$'\t'
{
    echo "# Bad classes for the test"
    echo "curvature_sum${tab}u_axial.*${tab}u_axial.*_sum_*"
    echo "missing_cells${tab}u_diag.*${tab}u_axial.curvature_total*"
    echo "no_path${tab}u_axial.*_sum_*${tab}u_diag.*"
    echo "short_line${tab}u_window.*"
} > "$work/classes.tsv"

# Run the target on the bad table
echo "worst_paths_test: make worst-paths with $work/classes.tsv"
start=$SECONDS
make --no-print-directory -C "$root" worst-paths BUILD="$work/build" FINAL_DB="$database" FINAL_SPEF="$parasitics" \
    PATH_CLASSES="$work/classes.tsv" > "$work/worst_paths.log" 2>&1
status=$?
expect exit $([ $status -ne 0 ] && echo 1 || echo 0) "exit $status after $((SECONDS - start)) s, log $work/worst_paths.log"
for pattern in "worst_paths: class curvature_sum [-+][0-9]" \
    "FAIL class missing_cells: end patterns match no cell" \
    "FAIL class no_path: no clk_pix path" \
    "FAIL unparsed class line: short_line"; do
    line=$(grep -m1 -- "$pattern" "$work/worst_paths.log")
    expect line $([ -n "$line" ] && echo 1 || echo 0) "${line:-no line matches '$pattern'}"
done
line=$(grep -m1 -- "worst_paths: shift written" "$work/worst_paths.log")
expect "shift skipped" $([ -z "$line" ] && echo 1 || echo 0) "${line:-the shift mode did not run after the func failure}"
finish
