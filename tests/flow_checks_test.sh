#!/usr/bin/env bash
# Flow correlation and stage margin checks on bad inputs

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${FLOW_CHECKS_TEST_DIR:-$root/build/flow_checks_test}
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

# Run one case and compare its exit and output with what is expected
# want is pass or fail, and pattern a line that the output must contain.
run_case() {
    local name=$1 want=$2 pattern=$3
    shift 3
    local log=$work/$name.log
    echo "flow_checks_test: $name: $*"
    "$@" > "$log" 2>&1
    local status=$?
    local ok=0
    if [ "$want" = pass ] && [ $status -eq 0 ]; then ok=1; fi
    if [ "$want" = fail ] && [ $status -ne 0 ]; then ok=1; fi
    expect "$name exit" $ok "expected $want, exit $status, log $log"
    local line
    line=$(grep -E -m1 -- "$pattern" "$log")
    expect "$name line" $([ -n "$line" ] && echo 1 || echo 0) "${line:-no line matches '$pattern'}"
}

# Write a correlation table
# Every layer's flow value is its OpenRCX value times the factor, and one layer's C can be scaled apart.
write_correlation() {
    local file=$1 factor=$2 odd_layer=${3:-} odd_factor=${4:-1}
    awk -v factor="$factor" -v odd_layer="$odd_layer" -v odd_factor="$odd_factor" 'BEGIN {
        OFS = "\t"
        print "# database synthetic"
        print "corner", "layer", "segments", "length_um", "flow_r_ohm_um", "rcx_r_ohm_um", "flow_c_ff_um", "rcx_c_ff_um", "rcx_ground_c_ff_um"
        split("M2 M3 M4 M5 M6 M7", layers, " ")
        split("29.71 31.29 18.04 18.99 11.88 12.51", resistance, " ")
        split("0.1683 0.1609 0.1880 0.1658 0.1814 0.1735", capacitance, " ")
        for (corner = 1; corner <= 2; corner++) {
            name = corner == 1 ? "slow" : "fast"
            for (i = 1; i <= 6; i++) {
                scale = layers[i] == odd_layer ? odd_factor : 1
                printf "%s\t%s\t%d\t%.1f\t%.4f\t%.4f\t%.5f\t%.5f\t%.5f\n", name, layers[i], 1000 * i, 9000.0 * i,
                    resistance[i] * factor, resistance[i], capacitance[i] * factor * scale, capacitance[i], capacitance[i] * 0.4
            }
        }
    }' > "$file"
}

command -v python3 > /dev/null
expect python3 $([ $? -eq 0 ] && echo 1 || echo 0) "$(command -v python3 || echo "python3 is not installed")"

# Correlation on synthetic tables
echo "flow_checks_test: flow correlation tables"
correlation="python3 $root/scripts/flow_correlation.py"
write_correlation "$work/rc_good.tsv" 1.045
run_case rc_good pass "flow_correlation: PASS" $correlation "$work/rc_good.tsv"

write_correlation "$work/rc_c_off.tsv" 1.0 M4 1.2
run_case rc_c_off fail "FAIL: slow M4: C differs by \+20.0%" $correlation "$work/rc_c_off.tsv"

write_correlation "$work/rc_r_low.tsv" 0.94
run_case rc_r_low fail "FAIL: slow M2: R differs by -6.0%" $correlation "$work/rc_r_low.tsv"

grep -v -P "^fast\tM6\t" "$work/rc_good.tsv" > "$work/rc_no_m6.tsv"
run_case rc_no_m6 fail "FAIL: fast M6: 0 rows" $correlation "$work/rc_no_m6.tsv"

sed '5s/\t0\.[0-9]*\t/\tnan-ish\t/' "$work/rc_good.tsv" > "$work/rc_unparsed.tsv"
run_case rc_unparsed fail "unparsed line" $correlation "$work/rc_unparsed.tsv"

head -2 "$work/rc_good.tsv" > "$work/rc_empty.tsv"
run_case rc_empty fail "no rows" $correlation "$work/rc_empty.tsv"

run_case rc_missing fail "cannot read" $correlation "$work/rc_none.tsv"

# Write a final endpoint table and stage tables from it
# The final table has four endpoints in each of four clock and corner groups. A stage table lists
# the same endpoints with the final slack plus the offset, and one endpoint can be given its own.
write_final() {
    awk 'BEGIN {
        OFS = "\t"
        print "stage", "corner", "clock", "endpoint", "slack_ps", "less_margin_ps"
        split("slow fast", corners, " ")
        split("clk_pix clk_mem", clocks, " ")
        for (c = 1; c <= 2; c++) for (k = 1; k <= 2; k++) for (i = 1; i <= 4; i++) {
            slack = (c == 1 ? -8.1 : 250.0) + 15.5 * i + 40 * k
            printf "6_final\t%s\t%s\tu_core.r%d_reg/D\t%.1f\t%.1f\n", corners[c], clocks[k], i, slack, slack
        }
    }' > "$1"
}

write_stage() {
    local final=$1 stage=$2 offset=$3 margin=$4 odd_endpoint=${5:-} odd_offset=${6:-0}
    awk -F '\t' -v stage="$stage" -v offset="$offset" -v margin="$margin" -v odd="$odd_endpoint" -v odd_offset="$odd_offset" '
        NR == 1 { print; next }
        {
            slack = $5 + (($2 " " $3 " " $4) == odd ? odd_offset : offset)
            printf "%s\t%s\t%s\t%s\t%.1f\t%.1f\n", stage, $2, $3, $4, slack, slack - margin
        }' "$final"
}

write_margins() {
    echo "# Stage margins in ps"
    echo "set ::stage_margins {floorplan 0 place $1 cts 0 grt 0 route 0}"
}

# Stage margins on synthetic tables
echo "flow_checks_test: stage margin tables"
margins="python3 $root/scripts/stage_margins.py"
write_final "$work/final.tsv"
write_margins 0 > "$work/margins_zero.tcl"
write_margins 20 > "$work/margins_twenty.tcl"
mkdir -p "$work/good" "$work/optimistic" "$work/covered" "$work/unlisted" "$work/unparsed" "$work/mismatch"
write_stage "$work/final.tsv" 3_5_place_dp 19.0 0 > "$work/good/3_5_place_dp_endpoint_slack.tsv"
write_stage "$work/final.tsv" 4_1_cts -30.0 0 > "$work/good/4_1_cts_endpoint_slack.tsv"
run_case margin_good pass "stage_margins: PASS" $margins --final "$work/final.tsv" --margins "$work/margins_zero.tcl" \
    "$work/good/3_5_place_dp_endpoint_slack.tsv" "$work/good/4_1_cts_endpoint_slack.tsv"

write_stage "$work/final.tsv" 3_5_place_dp 5.0 0 "fast clk_mem u_core.r3_reg/D" 35.0 > "$work/optimistic/3_5_place_dp_endpoint_slack.tsv"
run_case margin_optimistic fail "3_5_place_dp +fast +0 +8 +\+35\.0 +1 +0 +clk_mem u_core.r3_reg/D" $margins --final "$work/final.tsv" \
    --margins "$work/margins_zero.tcl" "$work/optimistic/3_5_place_dp_endpoint_slack.tsv"

write_stage "$work/final.tsv" 3_5_place_dp 5.0 20 "fast clk_mem u_core.r3_reg/D" 35.0 > "$work/covered/3_5_place_dp_endpoint_slack.tsv"
run_case margin_covered pass "stage_margins: PASS" $margins --final "$work/final.tsv" --margins "$work/margins_twenty.tcl" \
    "$work/covered/3_5_place_dp_endpoint_slack.tsv"

run_case margin_mismatch fail "16 rows do not take off the place margin of 20 ps" $margins --final "$work/final.tsv" \
    --margins "$work/margins_twenty.tcl" "$work/optimistic/3_5_place_dp_endpoint_slack.tsv"

# Leave out the endpoint of most slack, whose bound is then under the limit, and then the one of least
grep -v -P "\tslow\tclk_pix\tu_core.r4_reg/D\t" "$work/good/3_5_place_dp_endpoint_slack.tsv" \
    > "$work/unlisted/3_5_place_dp_endpoint_slack.tsv"
run_case margin_unlisted fail "3_5_place_dp +slow +0 +7 +\+19\.0 +0 +1 " $margins --final "$work/final.tsv" \
    --margins "$work/margins_zero.tcl" "$work/unlisted/3_5_place_dp_endpoint_slack.tsv"

grep -v -P "\tslow\tclk_pix\tu_core.r1_reg/D\t" "$work/good/3_5_place_dp_endpoint_slack.tsv" \
    > "$work/unlisted/3_5_place_dp_endpoint_slack.tsv"
run_case margin_unlisted_over fail "3_5_place_dp +slow +0 +7 +>=\+65\.5 +1 +0 +clk_pix u_core.r1_reg/D$" $margins --final "$work/final.tsv" \
    --margins "$work/margins_zero.tcl" "$work/unlisted/3_5_place_dp_endpoint_slack.tsv"

sed '3s/\t[-0-9.]*$/\t-/' "$work/good/3_5_place_dp_endpoint_slack.tsv" > "$work/unparsed/3_5_place_dp_endpoint_slack.tsv"
run_case margin_unparsed fail "unparsed line" $margins --final "$work/final.tsv" --margins "$work/margins_zero.tcl" \
    "$work/unparsed/3_5_place_dp_endpoint_slack.tsv"

run_case margin_no_stage fail "cannot read .*5_1_grt_endpoint_slack.tsv" $margins --final "$work/final.tsv" \
    --margins "$work/margins_zero.tcl" "$work/good/3_5_place_dp_endpoint_slack.tsv" "$work/good/5_1_grt_endpoint_slack.tsv"

run_case margin_no_final fail "cannot read .*final_none.tsv" $margins --final "$work/final_none.tsv" \
    --margins "$work/margins_zero.tcl" "$work/good/3_5_place_dp_endpoint_slack.tsv"

echo "set ::stage_margins {floorplan 0 cts 0}" > "$work/margins_no_place.tcl"
run_case margin_no_key fail "no margin for stage 3_5_place_dp" $margins --final "$work/final.tsv" \
    --margins "$work/margins_no_place.tcl" "$work/good/3_5_place_dp_endpoint_slack.tsv"

# Selection of the worst endpoints over all clocks of a corner
# A clk_ahb endpoint with far more slack than the others lies outside the worst of its corner, so
# its optimistic placement slack must not count, but the same endpoint with the least slack must.
echo "flow_checks_test: worst endpoints of each corner, all clocks together"
mkdir -p "$work/other_clock" "$work/other_clock_worst" "$work/missing"
{ cat "$work/final.tsv"; printf '6_final\tslow\tclk_ahb\tu_regs.status_q10_reg/SI\t1393.6\t1393.6\n'
    printf '6_final\tfast\tclk_ahb\tu_regs.status_q10_reg/SI\t1500.0\t1500.0\n'; } > "$work/final_ahb.tsv"
write_stage "$work/final_ahb.tsv" 3_5_place_dp 19.0 0 "slow clk_ahb u_regs.status_q10_reg/SI" 889.0 \
    > "$work/other_clock/3_5_place_dp_endpoint_slack.tsv"
run_case margin_other_clock pass "stage_margins: PASS" $margins --final "$work/final_ahb.tsv" --margins "$work/margins_zero.tcl" \
    --count 8 "$work/other_clock/3_5_place_dp_endpoint_slack.tsv"
expect margin_other_clock_share $(grep -q "slow: 8 worst of 9 extracted endpoints.*(clk_ahb 0, clk_mem 4, clk_pix 4)" \
    "$work/margin_other_clock.log" && echo 1 || echo 0) "clk_ahb has no place among the 8 worst at slow"

run_case margin_write_other_clock pass "stage_margins: wrote" $margins --final "$work/final_ahb.tsv" \
    --margins "$work/margins_zero.tcl" --count 8 --write "$work/written_other_clock.tsv" \
    "$work/other_clock/3_5_place_dp_endpoint_slack.tsv"
expect margin_write_other_clock_place $(grep -qxP "place\t0" "$work/written_other_clock.tsv" && echo 1 || echo 0) \
    "place margin 0 ps"

sed 's/\tslow\tclk_ahb\tu_regs.status_q10_reg\/SI\t1393.6\t1393.6$/\tslow\tclk_ahb\tu_regs.status_q10_reg\/SI\t10.0\t10.0/' \
    "$work/final_ahb.tsv" > "$work/final_ahb_worst.tsv"
write_stage "$work/final_ahb_worst.tsv" 3_5_place_dp 19.0 0 "slow clk_ahb u_regs.status_q10_reg/SI" 889.0 \
    > "$work/other_clock_worst/3_5_place_dp_endpoint_slack.tsv"
run_case margin_other_clock_worst fail "3_5_place_dp +slow +0 +8 +\+889\.0 +1 +0 +clk_ahb u_regs.status_q10_reg/SI" \
    $margins --final "$work/final_ahb_worst.tsv" --margins "$work/margins_zero.tcl" --count 8 \
    "$work/other_clock_worst/3_5_place_dp_endpoint_slack.tsv"

# Leave out the slow clk_mem endpoint of least slack, fourth worst at its corner, then the clk_pix
# endpoint of most slack, fifth worst and so outside the four that count
grep -v -P "\tslow\tclk_mem\tu_core.r1_reg/D\t" "$work/good/3_5_place_dp_endpoint_slack.tsv" \
    > "$work/missing/3_5_place_dp_endpoint_slack.tsv"
run_case margin_missing_worst fail "3_5_place_dp +slow +0 +3 +>=\+65\.5 +1 +0 +clk_mem u_core.r1_reg/D" $margins \
    --final "$work/final.tsv" --margins "$work/margins_zero.tcl" --count 4 "$work/missing/3_5_place_dp_endpoint_slack.tsv"

grep -v -P "\tslow\tclk_pix\tu_core.r4_reg/D\t" "$work/good/3_5_place_dp_endpoint_slack.tsv" \
    > "$work/missing/3_5_place_dp_endpoint_slack.tsv"
run_case margin_missing_outside pass "stage_margins: PASS" $margins --final "$work/final.tsv" \
    --margins "$work/margins_zero.tcl" --count 4 "$work/missing/3_5_place_dp_endpoint_slack.tsv"

# Margins written from the stage tables
# The optimistic endpoint lies 35 ps over the extracted slack, so placement needs 15 ps.
echo "flow_checks_test: stage margins written from the tables"
run_case margin_write pass "stage_margins: wrote" $margins --final "$work/final.tsv" --margins "$work/margins_zero.tcl" \
    --write "$work/written.tsv" "$work/optimistic/3_5_place_dp_endpoint_slack.tsv" "$work/good/4_1_cts_endpoint_slack.tsv"
expect margin_write_place $(grep -qxP "place\t15" "$work/written.tsv" && echo 1 || echo 0) "place margin 15 ps"
expect margin_write_cts $(grep -qxP "cts\t0" "$work/written.tsv" && echo 1 || echo 0) "cts margin 0 ps"
mkdir -p "$work/rewritten"
write_margins 15 > "$work/margins_fifteen.tcl"
write_stage "$work/final.tsv" 3_5_place_dp 5.0 15 "fast clk_mem u_core.r3_reg/D" 35.0 > "$work/rewritten/3_5_place_dp_endpoint_slack.tsv"
run_case margin_written_pass pass "stage_margins: PASS" $margins --final "$work/final.tsv" --margins "$work/margins_fifteen.tcl" \
    "$work/rewritten/3_5_place_dp_endpoint_slack.tsv"

rm -f "$work/written_bad.tsv"
run_case margin_write_unparsed fail "not written" $margins --final "$work/final.tsv" --margins "$work/margins_zero.tcl" \
    --write "$work/written_bad.tsv" "$work/unparsed/3_5_place_dp_endpoint_slack.tsv"
expect margin_write_unparsed_file $([ ! -e "$work/written_bad.tsv" ] && echo 1 || echo 0) "no margins written"

run_case margin_write_unlisted fail "endpoints are unlisted" $margins --final "$work/final.tsv" --margins "$work/margins_zero.tcl" \
    --write "$work/written_bad.tsv" "$work/unlisted/3_5_place_dp_endpoint_slack.tsv"

# The set-up on a bad margins table
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
if [ -d "$platform" ]; then
    echo "flow_checks_test: technology set-up on bad stage margins"
    mkdir -p "$work/setup/flow"
    cp "$root/flow/tech_setup.tcl" "$root/flow/layer_rc.tsv" "$work/setup/flow/"
    grep -v "^place" "$root/flow/stage_margins.tsv" > "$work/setup/flow/stage_margins.tsv"
    printf 'place\tten\n' >> "$work/setup/flow/stage_margins.tsv"
    run_case setup_margin_unparsed fail "unparsed line in flow/stage_margins.tsv" \
        tclsh "$work/setup/flow/tech_setup.tcl" "$platform" "$work/setup/out" LVT RVT SLVT
    grep -v "^place" "$root/flow/stage_margins.tsv" > "$work/setup/flow/stage_margins.tsv"
    run_case setup_margin_missing fail "no place margin" \
        tclsh "$work/setup/flow/tech_setup.tcl" "$platform" "$work/setup/out" LVT RVT SLVT
else
    expect setup_platform 0 "no platform at $platform"
fi

# OpenROAD scripts on missing inputs
# Each must stop before loading anything and leave no table from an earlier run behind.
if command -v openroad > /dev/null; then
    echo "flow_checks_test: OpenROAD scripts on missing inputs"
    echo "# Layer RC" > "$work/layer_rc.tcl"
    echo "stale" > "$work/stale_correlation.tsv"
    run_case tcl_no_database fail "FAIL: no database" env SCL_DB="$work/none.odb" SCL_CORRELATION_TABLE="$work/stale_correlation.tsv" \
        LAYER_PARASITICS_FILE="$work/layer_rc.tcl" RCX_RULES="$work/layer_rc.tcl" \
        openroad -exit -no_splash -threads 1 "$root/scripts/flow_correlation.tcl"
    expect tcl_no_database_table $([ ! -e "$work/stale_correlation.tsv" ] && echo 1 || echo 0) "no table left behind"

    echo "stale" > "$work/stale_final.tsv"
    run_case tcl_no_spef fail "FAIL: no slow SPEF" env SCL_DB="$work/layer_rc.tcl" SCL_ENDPOINT_TABLE="$work/stale_final.tsv" \
        SCL_SPEF_SLOW="$work/none.spef" SCL_SPEF_FAST="$work/none.spef" RESULTS_DIR="$work" REPORTS_DIR="$work" \
        openroad -exit -no_splash -threads 1 "$root/scripts/stage_endpoint_slack.tcl"
    expect tcl_no_spef_table $([ ! -e "$work/stale_final.tsv" ] && echo 1 || echo 0) "no table left behind"

    run_case tcl_bad_parasitics fail "FAIL: unknown parasitics" env SCL_DB="$work/layer_rc.tcl" SCL_PARASITICS=extracted \
        SCL_ENDPOINT_TABLE="$work/stale_final.tsv" RESULTS_DIR="$work" REPORTS_DIR="$work" \
        openroad -exit -no_splash -threads 1 "$root/scripts/stage_endpoint_slack.tcl"

    run_case tcl_no_stage_margin fail "FAIL: no margin for stage" env SCL_DB="$work/layer_rc.tcl" SCL_STAGE=7_signoff \
        SCL_PARASITICS=placement SCL_ENDPOINT_TABLE="$work/stale_final.tsv" RESULTS_DIR="$work" REPORTS_DIR="$work" \
        openroad -exit -no_splash -threads 1 "$root/scripts/stage_endpoint_slack.tcl"
else
    expect openroad 0 "openroad is not installed"
fi

echo "flow_checks_test: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
