#!/usr/bin/env bash
# View read-back on bad inputs

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
good=${1:?usage: views_readback_test.sh HANDOFF}
work=${READBACK_TEST_DIR:-$root/build/views_readback_test}
run_make="make --no-print-directory -C $root"
views="discovery_scl.gds discovery_scl.lef discovery_scl.v discovery_scl_slow.spef discovery_scl_fast.spef
    discovery_scl_func.sdc discovery_scl_shift.sdc discovery_scl_slow.lib discovery_scl_fast.lib"
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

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

# Link the good views into a case folder, leaving out those named
make_case() {
    local name=$1 view
    shift
    mkdir -p "$work/$name/handoff"
    for view in $views; do
        if [[ " $* " != *" $view "* ]]; then ln -s "$good/$view" "$work/$name/handoff/$view"; fi
    done
}

# Run the read-back on one case and compare its exit and output with what is expected
run_case() {
    local name=$1 want=$2 pattern=$3
    local log=$work/$name.log
    echo "views_readback_test: $name"
    local start=$SECONDS
    $run_make views-readback "READBACK_HANDOFF=$work/$name/handoff" "READBACK_DIR=$work/$name/readback" \
        "READBACK_REPORT=$work/$name/views_readback.txt" > "$log" 2>&1
    local status=$?
    local ok=0
    if [ "$want" = pass ] && [ $status -eq 0 ]; then ok=1; fi
    if [ "$want" = fail ] && [ $status -ne 0 ]; then ok=1; fi
    expect "$name exit" $ok "expected $want, exit $status after $((SECONDS - start)) s, log $log"
    local line
    line=$(grep -E -m1 -- "$pattern" "$log")
    expect "$name line" $([ -n "$line" ] && echo 1 || echo 0) "${line:-no line matches '$pattern'}"
}

# Run the report alone on a copy of the good sections, one of them edited
run_report() {
    local name=$1 pattern=$2 log=$work/$1.log
    echo "views_readback_test: $name"
    tclsh "$root/scripts/readback_report.tcl" "$good" "$work/$name/readback" "$work/$name/views_readback.txt" "" > "$log" 2>&1
    local status=$?
    expect "$name exit" $([ $status -ne 0 ] && echo 1 || echo 0) "expected fail, exit $status, log $log"
    local line
    line=$(grep -E -m1 -- "$pattern" "$log")
    expect "$name line" $([ -n "$line" ] && echo 1 || echo 0) "${line:-no line matches '$pattern'}"
}

for view in $views; do
    expect "good $view" $([ -s "$good/$view" ] && echo 1 || echo 0) "$good/$view"
done

# Good views
make_case good
run_case good pass "^VIEWS READBACK PASS$"

# A view left out
make_case no_fast_lib discovery_scl_fast.lib
run_case no_fast_lib fail "^FAIL: views: missing or empty .*discovery_scl_fast.lib"

# A LEF with the quad_valid pin taken out
make_case lef_pin discovery_scl.lef
sed '/^  PIN quad_valid$/,/^  END quad_valid$/d' "$good/discovery_scl.lef" > "$work/lef_pin/handoff/discovery_scl.lef"
run_case lef_pin fail "^FAIL: abstract slow liberty_only: 1 pins in the Liberty alone quad_valid$"

# A slow Liberty model with a brace missing
make_case lib_syntax discovery_scl_slow.lib
sed '0,/^    pin("quad_valid") {$/s//    pin("quad_valid")/' "$good/discovery_scl_slow.lib" > "$work/lib_syntax/handoff/discovery_scl_slow.lib"
run_case lib_syntax fail "^FAIL: abstract slow liberty: discovery_scl_slow.lib: "

# A slow SPEF cut off halfway
make_case spef_short discovery_scl_slow.spef
size=$(stat -L -c %s "$good/discovery_scl_slow.spef")
head -c $((size / 2)) "$good/discovery_scl_slow.spef" > "$work/spef_short/handoff/discovery_scl_slow.spef"
run_case spef_short fail "^FAIL: parasitics slow func (spef|annotation): "

# A fast SPEF without the parasitics of one net
make_case spef_net discovery_scl_fast.spef
awk '/^\*D_NET \*2000 / { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' "$good/discovery_scl_fast.spef" \
    > "$work/spef_net/handoff/discovery_scl_fast.spef"
run_case spef_net fail "^FAIL: parasitics fast func annotation: 1 unannotated drivers with loads \("

# Function constraints with a misspelt command
make_case sdc_command discovery_scl_func.sdc
{ cat "$good/discovery_scl_func.sdc"; echo "set_input_dealy 10 -clock clk_pix [get_ports pix_valid]"; } \
    > "$work/sdc_command/handoff/discovery_scl_func.sdc"
run_case sdc_command fail "^FAIL: parasitics slow func sdc: discovery_scl_func.sdc: "

# Sections of the good run with a line taken out or spoilt
mkdir -p "$work/section_line" "$work/section_unparsed"
cp -r "$work/good/readback" "$work/section_line/readback"
sed -i '/ hold: /d' "$work/section_line/readback/parasitics_fast_func.txt"
run_report section_line "^FAIL: parasitics fast func hold: no line"
cp -r "$work/good/readback" "$work/section_unparsed/readback"
sed -i 's/^PASS: abstract fast link: /PASS abstract fast link /' "$work/section_unparsed/readback/abstract_fast.txt"
run_report section_unparsed "^FAIL: abstract fast: unparsed line"

echo "views_readback_test: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
