#!/usr/bin/env bash
# Floorplan check on bad databases

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/orfs/results/asap7/discovery_scl/base
placed=${1:-$root/build/discovery_scl/placed.odb}
floorplan=${2:-$results/2_floorplan.odb}
stage=${FLOORPLAN_TEST_STAGE:-3_3_place_gp}
work=${FLOORPLAN_TEST_DIR:-$root/build/check_floorplan_test}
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
  echo "check_floorplan_test: $passed passed, $failed failed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit
}

# Set up a build folder of its own
# The check runs with BUILD in the test folder, so that the flow's work and technology folders in
# build/ are neither read nor written. The floorplan database is copied where the check looks for it.
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
build=$work/build
copy=$build/orfs/results/asap7/discovery_scl/base
mkdir -p "$copy"
found=1
for file in "$placed" "$floorplan"; do
  [ -f "$file" ] || found=0
done
expect inputs $found "placed database $placed, floorplan database $floorplan"
[ "$found" = 1 ] || finish
cp "$floorplan" "$copy/2_floorplan.odb"
command -v openroad > /dev/null
expect openroad $([ $? -eq 0 ] && echo 1 || echo 0) "$(command -v openroad || echo "openroad is not installed")"
[ "$failed" -eq 0 ] || finish

# Build the bad databases
cat > "$work/make_bad.tcl" <<'EOF'
proc load {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return $db
}

proc srams {block} {
    set row {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend row [list [[$inst getBBox] xMin] [$inst getName]] }
    }
    if {[llength $row] < 6} { error "only [llength $row] SRAMs in the database" }
    return [lmap entry [lsort -integer -index 0 $row] {lindex $entry 1}]
}

proc save {db name detail} {
    odb::write_db $db $::env(BAD_DIR)/$name.odb
    set channel [open $::env(BAD_DIR)/$name.txt w]
    puts $channel $detail
    close $channel
    puts "make_bad: $name.odb: $detail"
}

# Move the west SRAM 10 um south of the north edge
# The SRAMs are locked, so each is unlocked for the edit and locked again.
set db [load $::env(BAD_BASE)]
set block [[$db getChip] getBlock]
set sram [$block findInst [lindex [srams $block] 0]]
set status [$sram getPlacementStatus]
$sram setPlacementStatus PLACED
lassign [$sram getLocation] x y
$sram setLocation $x [expr {$y - 10 * [$block getDbUnitsPerMicron]}]
$sram setPlacementStatus $status
save $db sram_moved [$sram getName]

# Mirror the sixth SRAM about its x axis
set db [load $::env(BAD_BASE)]
set block [[$db getChip] getBlock]
set sram [$block findInst [lindex [srams $block] 5]]
set status [$sram getPlacementStatus]
$sram setPlacementStatus PLACED
$sram setOrient MX
$sram setPlacementStatus $status
save $db sram_mirrored [$sram getName]

# Take one bus input pin to the east edge at its own height
set db [load $::env(BAD_BASE)]
set block [[$db getChip] getBlock]
set term [$block findBTerm {dma_in[100]}]
set pin [lindex [$term getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set lower [$box yMin]
set upper [$box yMax]
set east [[$block getDieArea] xMax]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $term]
odb::dbBox_create $pin $layer [expr {$east - $width}] $lower $east $upper
$pin setPlacementStatus PLACED
save $db pin_east [$term getName]
EOF
echo "check_floorplan_test: building bad databases from $placed"
start=$SECONDS
BAD_BASE=$placed BAD_DIR=$work openroad -exit -no_splash -threads 1 "$work/make_bad.tcl" > "$work/make_bad.log" 2>&1
status=$?
grep "^make_bad:" "$work/make_bad.log"
made=0
[ "$status" -eq 0 ] && [ -s "$work/sram_moved.odb" ] && [ -s "$work/sram_mirrored.odb" ] && [ -s "$work/pin_east.odb" ] && made=1
expect bad_databases $made "exit $status after $((SECONDS - start)) s, log $work/make_bad.log"
if [ "$made" = 0 ]; then
  tail -n 20 "$work/make_bad.log"
  finish
fi

# Run check-floorplan on one database
run_check() {
  local name=$1 database=$2
  local log=$work/$name.log
  echo "check_floorplan_test: $name: make check-floorplan SCL_DB=$database"
  local start=$SECONDS
  make --no-print-directory -C "$root" check-floorplan BUILD="$build" SCL_DB="$database" CHECK_STAGE="$stage" \
    NUM_CORES=2 > "$log" 2>&1
  status=$?
  elapsed=$((SECONDS - start))
  grep -E "^(PASS|FAIL|CHECK)" "$log" | sed "s/^/    /"
}

# Check the good database
run_check good "$placed"
good_log=$work/good.log
verdict=$(grep -m 1 -E "^CHECK (PASS|FAIL)" "$good_log")
expect good_verdict $([ -n "$verdict" ] && echo 1 || echo 0) "${verdict:-no verdict}, exit $status after $elapsed s"
expect good_exit $([ "$status" -eq 0 ] && echo 1 || echo 0) "exit $status on the good database"

# Check one bad database for its planted fault
# Where the good database already fails the item, only a longer problem list is required.
run_bad() {
  local name=$1 item=$2 text=$3
  run_check "$name" "$work/$name.odb"
  local log=$work/$name.log
  expect "$name exit" $([ "$status" -ne 0 ] && grep -q "^CHECK FAIL" "$log" && echo 1 || echo 0) \
    "exit $status after $elapsed s, $(grep -m 1 -E "^CHECK (PASS|FAIL)" "$log" || echo "no verdict")"
  local good bad
  good=$(grep -m 1 -E "^(PASS|FAIL): $item:" "$good_log")
  bad=$(grep -m 1 -E "^(PASS|FAIL): $item:" "$log")
  case "$good" in
    PASS:*)
      expect "$name line" $([[ $bad == "FAIL: $item: "*"$text"* ]] && echo 1 || echo 0) "${bad:-no $item line}"
      ;;
    FAIL:*)
      echo "check_floorplan_test: $name: the good database already fails $item: $good"
      local before after
      before=$(echo "$good" | sed -n -E 's/^FAIL: [^:]*: ([0-9]+) problems.*/\1/p')
      after=$(echo "$bad" | sed -n -E 's/^FAIL: [^:]*: ([0-9]+) problems.*/\1/p')
      expect "$name line" $([ -n "$before" ] && [ -n "$after" ] && [ "$after" -gt "$before" ] && echo 1 || echo 0) \
        "${before:-?} problems before, ${after:-?} after: ${bad:-no $item line}"
      ;;
    *)
      expect "$name line" 0 "the good database gives no $item line"
      ;;
  esac
}

# Check the bad databases
run_bad sram_moved sram_row "$(cat "$work/sram_moved.txt") is not on the north edge"
run_bad sram_mirrored macro_orientation "$(cat "$work/sram_mirrored.txt") is MX, not N or FN"
run_bad pin_east pin_sides "$(cat "$work/pin_east.txt") is on the east edge on M4, not west on M4"

finish
