#!/usr/bin/env bash
# Project check scripts on bad inputs

set -u
root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/orfs/results/asap7/discovery_scl/base
final_db=${CHECK_TEST_DB:-$results/6_final.odb}
clock_db=${CHECK_TEST_CLOCK_DB:-$final_db}
work=${CHECK_TEST_DIR:-$root/build/check_scripts_test}
run_make=${CHECK_TEST_MAKE:-make --no-print-directory -C $root}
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

# Run one check, then require a non-zero exit and every expected FAIL line
# The base database's own line for the same item is shown, so that a case whose item already
# fails on the good input is seen as such.
run_bad() {
    local name=$1 target=$2 base_log=$3 settings=$4
    shift 4
    local log=$work/$name.log
    echo "check_scripts_test: $name: make $target $settings"
    local start=$SECONDS
    $run_make "$target" $settings > "$log" 2>&1
    local status=$?
    expect "$name exit" $([ $status -ne 0 ] && echo 1 || echo 0) "exit $status after $((SECONDS - start)) s, log $log"
    local pattern
    for pattern in "$@"; do
        local line
        line=$(grep -E -m1 "$pattern" "$log")
        expect "$name line" $([ -n "$line" ] && echo 1 || echo 0) "${line:-no line matches '$pattern'}"
        if [ -n "$base_log" ] && [ -n "$line" ]; then
            local item
            item=$(echo "$line" | sed -E 's/^FAIL: ([^:]*):.*/\1/')
            local base
            base=$(grep -E -m1 "^(PASS|FAIL|INFO): $item:" "$base_log")
            echo "check_scripts_test: $name: on the good database: ${base:-no line for $item}"
        fi
    done
}

if [ ! -f "$final_db" ] || [ ! -f "$clock_db" ]; then
    echo "check_scripts_test: no good database ($final_db, $clock_db)"
    echo "0 passed, 1 failed"
    exit 1
fi

# Build the bad databases
# One SRAM clock gate, half the east bus column registers and one clk_pix register are moved to
# their clock's port net, which takes them off the tree.
cat > "$work/make_bad.tcl" <<'EOF'
proc load {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return $db
}

proc counted {inst} {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} { return 0 }
    return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# Swap cells to SLVT until 40% of the standard cells are SLVT
set db [load $::env(BAD_FINAL_BASE)]
set block [[$db getChip] getBlock]
set cells 0
set slvt 0
set candidates {}
foreach inst [$block getInsts] {
    if {![counted $inst] || [[$inst getMaster] isBlock]} continue
    incr cells
    set name [[$inst getMaster] getName]
    if {[string match *_SL $name]} {
        incr slvt
    } elseif {[regexp {^(.*)_(L|R)$} $name - stem]} {
        lappend candidates $inst $stem
    }
}
set needed [expr {int(0.40 * $cells) - $slvt}]
foreach {inst stem} $candidates {
    if {$needed <= 0} break
    set master [$db findMaster ${stem}_SL]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr needed -1
}
odb::write_db $db $::env(BAD_DIR)/slvt.odb
puts "make_bad: slvt.odb has [expr {int(0.40 * $cells) - $needed}] SLVT cells of $cells"

# Add placed buffers up to 50,000 counted instances, over the plan but inside 50,000 within 10%
set db [load $::env(BAD_FINAL_BASE)]
set block [[$db getChip] getBlock]
set count 0
foreach inst [$block getInsts] { incr count [counted $inst] }
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
set core [$block getCoreArea]
for {set index $count} {$index < 50000} {incr index} {
    set inst [odb::dbInst_create $block $buffer extra_buffer_$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
odb::write_db $db $::env(BAD_DIR)/instances.odb
puts "make_bad: instances.odb has [expr {max($count, 50000)}] counted instances, from $count"

# Narrow the die and the core by 5%
set db [load $::env(BAD_FINAL_BASE)]
set block [[$db getChip] getBlock]
foreach {box setter} [list [$block getDieArea] setDieArea [$block getCoreArea] setCoreArea] {
    set narrow [odb::Rect]
    $narrow init [$box xMin] [$box yMin] [expr {[$box xMin] + int(0.95 * ([$box xMax] - [$box xMin]))}] [$box yMax]
    $block $setter $narrow
}
odb::write_db $db $::env(BAD_DIR)/outline.odb
puts "make_bad: outline.odb core [[$block getCoreArea] dx] x [[$block getCoreArea] dy]"

# Move clock sinks to the port nets
set db [load $::env(BAD_CLOCK_BASE)]
set block [[$db getChip] getBlock]
proc move {iterm port} {
    upvar block block
    $iterm disconnect
    $iterm connect [[$block findBTerm $port] getNet]
}
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} { lappend srams [$inst getName] }
}
set sram [lindex [lsort $srams] 0]
set gate ""
foreach iterm [[[[$block findInst $sram] findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set gate [$iterm getInst] }
}
move [$gate findITerm CLK] clk_pix
set moved 0
set index 0
foreach inst [[$block findGroup bus_east] getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[incr index] % 2} {
        move $clock clk_mem
        incr moved
    }
}
set register none
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[$clock getNet] ne "NULL" && [string match *clk_pix* [[$clock getNet] getName]]} {
        move $clock clk_pix
        set register [$inst getName]
        break
    }
}
odb::write_db $db $::env(BAD_DIR)/clock.odb
set channel [open $::env(BAD_DIR)/clock_sram.txt w]
puts $channel $sram
close $channel
puts "make_bad: clock.odb, gate [$gate getName] of $sram, $moved east column registers and $register on their ports"
EOF
echo "check_scripts_test: building bad databases from $(basename "$final_db") and $(basename "$clock_db")"
start=$SECONDS
BAD_FINAL_BASE=$final_db BAD_CLOCK_BASE=$clock_db BAD_DIR=$work \
    openroad -exit -no_splash -threads 1 "$work/make_bad.tcl" > "$work/make_bad.log" 2>&1
status=$?
grep "^make_bad:" "$work/make_bad.log"
expect "bad databases" $([ $status -eq 0 ] && echo 1 || echo 0) "exit $status after $((SECONDS - start)) s, log $work/make_bad.log"
sram=$(cat "$work/clock_sram.txt" 2>/dev/null)

# Constraints with a clock path slew limit that no tree meets
mkdir -p "$work/sdc"
cp "$root"/constraints/discovery_scl_*.sdc "$work/sdc/"
printf '\n# Clock path slew limit for the test\nset_max_transition -clock_path 20 [all_clocks]\n' \
    >> "$work/sdc/discovery_scl_func.sdc"

# Final checks on the good database, for reference
echo "check_scripts_test: check-final on the good database $final_db"
$run_make check-final "SCL_DB=$final_db" > "$work/final_good.log" 2>&1
grep -E "^(PASS|FAIL|INFO|CHECK)" "$work/final_good.log"
verdict=$(grep -c -E "^CHECK (PASS|FAIL)" "$work/final_good.log")
expect "final good" $([ "$verdict" -ge 1 ] && echo 1 || echo 0) "the check reached a verdict on the good database"

# Final checks on the bad inputs
run_bad final_missing check-final "" "SCL_DB=$work/missing.odb" \
    "^FAIL: outline: no database" "^FAIL: start_utilization: no database" \
    "^FAIL: instances: no database" "^FAIL: slvt_share: no database"
run_bad final_no_synthesis check-final "" "SCL_DB=$final_db SCL_SYNTH_DB=$work/missing_synth.odb" \
    "^FAIL: start_utilization: no synthesised database"
run_bad final_slvt check-final "$work/final_good.log" "SCL_DB=$work/slvt.odb" "^FAIL: slvt_share: SLVT (39|40)\."
run_bad final_instances check-final "$work/final_good.log" "SCL_DB=$work/instances.odb" "^FAIL: instances: 50000 placed"
run_bad final_outline check-final "$work/final_good.log" "SCL_DB=$work/outline.odb" \
    "^FAIL: outline: core" "^FAIL: start_utilization: 5[4-9]\."

# Clock report on the good database, placement estimates
echo "check_scripts_test: clock-report on the good database $clock_db (placement estimates)"
start=$SECONDS
$run_make clock-report "SCL_DB=$clock_db" SCL_PARASITICS=placement "SCL_CLOCK_REPORT=$work/clock_good.txt" \
    > "$work/clock_good.log" 2>&1
echo "check_scripts_test: clock-report took $((SECONDS - start)) s"
grep -E "^(corner|slow|fast|CLOCK)" "$work/clock_good.txt" 2>/dev/null
verdict=$(grep -c -E "^CLOCK REPORT (PASS|FAIL)" "$work/clock_good.txt" 2>/dev/null)
expect "clock good" $([ "${verdict:-0}" -ge 1 ] && echo 1 || echo 0) "the report reached a verdict on the good database"

# Clock report on the bad inputs
run_bad clock_missing clock-report "" \
    "SCL_DB=$work/missing.odb SCL_PARASITICS=placement SCL_CLOCK_REPORT=$work/clock_missing.txt" "^FAIL: no database"
run_bad clock_no_spef clock-report "" \
    "SCL_DB=$clock_db SCL_PARASITICS= SCL_SPEF_SLOW= SCL_SPEF_FAST= SCL_CLOCK_REPORT=$work/clock_no_spef.txt" \
    "^FAIL: slow: no SPEF" "^FAIL: fast: no SPEF"
run_bad clock_moved clock-report "$work/clock_good.log" \
    "SCL_DB=$work/clock.odb SCL_PARASITICS=placement SCL_SDC_DIR=$work/sdc SCL_CLOCK_REPORT=$work/clock_bad.txt" \
    "^FAIL: slow func sram_lead ${sram:-no-sram}: ([6-9][0-9]|[1-9][0-9]{2,})\.[0-9] ps" \
    "^FAIL: slow func clk_mem columns" \
    "^FAIL: slow func clk_pix register skew" \
    "^FAIL: slow func clk_pix slew"

echo "check_scripts_test: $passed passed, $failed failed"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
