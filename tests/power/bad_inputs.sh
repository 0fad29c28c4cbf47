#!/bin/sh
# Usage: tests/power/bad_inputs.sh REPORT_FOLDER SCRATCH_FOLDER [MAKE VARIABLES], where REPORT_FOLDER holds a
# finished power report and the make variables are those that made it.
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
report=$1
release=$(basename "$report")
scratch=$2
shift 2
window=branch_miss
simulation=$report/simulation
passed=0
failed=0

if [ ! -s "$report/report.txt" ] || [ ! -s "$simulation/dump.vcd" ]; then
  echo "FAIL  bad inputs: no finished power report in $report"
  exit 1
fi
rm -rf "$scratch"
mkdir -p "$scratch"
cd "$root" || exit 1

# A case passes when its command fails and prints the expected words.
expect_failure() {
  name=$1
  words=$2
  shift 2
  "$@" > "$scratch/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "$words" "$scratch/$name.log"; then
    echo "PASS  $name: $(grep -m1 "$words" "$scratch/$name.log")"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: exit $status, no '$words' in $scratch/$name.log"
    failed=$((failed + 1))
  fi
}

# Copies of the report's activity for the stages that follow the simulation, for every window of the report,
# since the analysis reads each window that POWER_WINDOWS names. The cases spoil the branch-miss window alone.
copy_activity() {
  for folder in "$report"/*/; do
    [ -s "$folder/activity.tsv" ] || continue
    name=$(basename "$folder")
    mkdir -p "$scratch/$1/$release/$name"
    cp "$folder/activity.tsv" "$folder/activity_summary.txt" "$scratch/$1/$release/$name/"
  done
}

edges=$(python3 scripts/power_activity.py edges --log "$simulation/dump.log" --window $window)

# ACTIVITY
: > "$scratch/empty.vcd"
expect_failure empty_dump "is empty" \
  python3 scripts/power_activity.py count --dump "$scratch/empty.vcd" --log "$simulation/dump.log" \
  --edges "$edges" --window $window --output "$scratch/empty_dump"

expect_failure missing_dump "does not exist" \
  python3 scripts/power_activity.py count --dump "$scratch/none.vcd" --log "$simulation/dump.log" \
  --edges "$edges" --window $window --output "$scratch/missing_dump"

sed -e "s/^FIGURE ${window}_start_ns .*/FIGURE ${window}_start_ns 40000.0/" \
  -e "s/^FIGURE ${window}_end_ns .*/FIGURE ${window}_end_ns 45000.0/" "$simulation/dump.log" > "$scratch/late.log"
expect_failure window_outside_dump "does not cover" \
  python3 scripts/power_activity.py count --dump "$simulation/dump.vcd" --log "$scratch/late.log" \
  --edges 40000,45000 --window $window --output "$scratch/window_outside_dump"

expect_failure other_window "is not the one" \
  python3 scripts/power_activity.py count --dump "$simulation/dump.vcd" --log "$simulation/dump.log" \
  --edges 23000,28000 --window $window --output "$scratch/other_window"

expect_failure unknown_window "prints no FIGURE" \
  python3 scripts/power_activity.py edges --log "$simulation/dump.log" --window no_such_window

# A dump from the four-state start, without the power run's start state, leaves registers unknown.
netlist=$(sed -n 's/^Netlist: //p' "$report/report.txt")
expect_failure unknown_nets "unknown for part of the window" sh -c "
  make --no-print-directory -f tb/bench.mk run BUILD=$scratch/unknown_nets_simulation LOG=$scratch/four_state.log \
    RUN='+test=workload +power_dump=$scratch/four_state.vcd +power_windows=$edges' \
    RTL='\$(netlist_options) \$(power_dump_top) $netlist $root/tests/power/power_dump.sv' > /dev/null &&
  python3 scripts/power_activity.py count --dump $scratch/four_state.vcd --log $scratch/four_state.log \
    --edges $edges --window $window --output $scratch/unknown_nets"

# ANALYSIS
mkdir -p "$scratch/no_activity/$release/$window"
expect_failure no_activity "has no activity" \
  make --no-print-directory power-report POWER_DIR="$scratch/no_activity" POWER_STEPS=analysis "$@"

copy_activity missing_net
sed -i '3d' "$scratch/missing_net/$release/$window/activity.tsv"
expect_failure missing_net "nets find no activity" \
  make --no-print-directory power-report POWER_DIR="$scratch/missing_net" POWER_STEPS="analysis tables" "$@"

# The kit's own SRAM files leave the read data nets with the timer's default activity.
copy_activity kit_liberty
kit_liberty=$(ls "$PDK_ROOT"/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_*_typ_1p20V_25C.lib | \
  grep -E '256x16_c2|256x64_c2|64x64_c2' | tr '\n' ' ')
cell_liberty=$(sed -n 's/^Cell Liberty: //p' "$report/report.txt")
expect_failure kit_liberty "pins take a default activity" \
  make --no-print-directory power-report POWER_DIR="$scratch/kit_liberty" POWER_STEPS="analysis tables" \
  POWER_SESSION_LIBERTY="$cell_liberty $kit_liberty" "$@"

# TABLES
mkdir -p "$scratch/tables"
cp -r "$report" "$scratch/tables/$release"
expect_failure signoff_difference "from sign-off's" \
  make --no-print-directory power-report POWER_DIR="$scratch/tables" POWER_STEPS=tables POWER_TOLERANCE=0.01 "$@"
expect_failure no_signoff_report "no sign-off report" \
  make --no-print-directory power-report POWER_DIR="$scratch/tables" POWER_STEPS=tables "$@" \
  POWER_SIGNOFF_REPORT="$scratch/none.json"
[ -e "$scratch/tables/$release/report.txt" ] && { echo "FAIL  a failed report left report.txt"; failed=$((failed + 1)); }

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
