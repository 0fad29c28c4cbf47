#!/bin/bash
# Usage: tests/mutants/bad_inputs.sh SCRATCH_FOLDER
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rm -rf "$1"
mkdir -p "$1"
scratch=$(cd "$1" && pwd)
cd "$root" || exit 1
passed=0
failed=0

# MADE-UP DRAW
# The survivors of draw 3 as the sign-off command lists them, with the bench's counts of that draw.
changes=(
  "0,all,rtl/line_tags.sv:229: u_line_tags.g_state_bank[1].done_in_bank stuck at 1"
  "16,all,rtl/memory_bist.sv:94: 'element == 3'd0' stuck at 0"
  "24,all,rtl/line_tags.sv:247: bit 0 of a constant inverted in 'bank_state[j] <= FAILED;'"
  "25,all,rtl/line_tags.sv:229: u_line_tags.g_state_bank[3].failed_in_bank stuck at 1"
  "31,all,rtl/slot_locator.sv:183: u_slot_locator.stage2_valid stuck at 1"
  "95,control,rtl/fetch_queue.sv:116: 'line_done_entry == head_entry' stuck at 1"
  "99,control,rtl/line_aligner.sv:188: u_line_aligner.emit stuck at 0"
)

# draw CASE [ALL_TEXT] [STATUS]: a draw folder cdu_seed3 under the case, with a copy of the list and patches
draw() {
  local folder=$scratch/$1/cdu_seed3
  local all=${2:-83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)}
  mkdir -p "$folder/mutants" "$scratch/$1/list"
  cp "$here"/survivors "$here"/*.patch "$scratch/$1/list/"
  echo "${3:-1}" > "$scratch/$1/cdu_seed3.status"
  cat > "$folder/report.json" <<EOF
{"checks": {"mutants": {"status": "fail", "items": [
  {"name": "all", "status": "fail", "text": "$all; see mutants.csv"},
  {"name": "control", "status": "pass", "text": "90 % (at least 70), 18 of 20 caught (0 others proved equivalent); see mutants.csv"}]}}}
EOF
  echo "number,draw,verdict,run,change" > "$folder/mutants/mutants.csv"
  for change in "${changes[@]}"; do
    IFS=, read -r number kind text <<< "$change"
    echo "$number,$kind,survived,,\"$text\"" >> "$folder/mutants/mutants.csv"
  done
}

# counts CASE: the counting on the case's draw and list
counts() {
  python3 scripts/mutant_counts.py "$scratch/$1/cdu_seed3" --survivors "$scratch/$1/list/survivors" \
    --work "$scratch/$1/work"
}

# expect CASE WORDS: the counting must fail and print the words
expect() {
  counts "$1" > "$scratch/$1.log" 2>&1
  local status=$?
  local shown
  shown=$(grep -F -m 1 -- "$2" "$scratch/$1.log")
  if [ $status -ne 0 ] && [ -n "$shown" ]; then
    echo "PASS  $1: $shown"
    passed=$((passed + 1))
  else
    echo "FAIL  $1: exit $status without \"$2\", see $scratch/$1.log"
    failed=$((failed + 1))
  fi
}

# THE LIST AS IT STANDS
draw good
if counts good > "$scratch/good.log" 2>&1 && grep -q "cdu_seed3: pass with unit tests" "$scratch/good.log"; then
  echo "PASS  good: $(tail -1 "$scratch/good.log")"
  passed=$((passed + 1))
else
  echo "FAIL  good: the list as it stands is refused, see $scratch/good.log"
  failed=$((failed + 1))
fi

# LIST
draw unlisted
sed -i '/^cdu_seed3\.99 /d' "$scratch/unlisted/list/survivors"
expect unlisted "survivors 99 are not in"

draw equivalent_caught
sed -i 's/^cdu_seed3\.24 /cdu_seed3.24 caught-by=line_tags /' "$scratch/equivalent_caught/list/survivors"
expect equivalent_caught "its listed unit test line_tags passes on the mutant"

draw unknown_run
sed -i 's/caught-by=fetch_queue /caught-by=fetch_queue+no_such_option /' "$scratch/unknown_run/list/survivors"
expect unknown_run "caught-by=fetch_queue+no_such_option is no run of tests/unit/control.mk"

draw no_patch
rm "$scratch/no_patch/list/cdu_seed3.16.patch"
expect no_patch "cdu_seed3.16.patch is missing beside the list"

draw no_reason
sed -i 's/^\(cdu_seed3\.95 *caught-by=fetch_queue\).*/\1/' "$scratch/no_reason/list/survivors"
expect no_reason "cdu_seed3.95 has no reason"

# PATCHES
draw other_place
sed -i 's#rtl/line_tags.sv:247:#rtl/line_tags.sv:147:#' "$scratch/other_place/cdu_seed3/mutants/mutants.csv"
expect other_place "cdu_seed3.24.patch has no hunk within 5 lines of rtl/line_tags.sv:147"

draw other_file
sed -i 's#rtl/fetch_queue.sv:116:#rtl/fill_master.sv:116:#' "$scratch/other_file/cdu_seed3/mutants/mutants.csv"
expect other_file "cdu_seed3.95.patch changes ['rtl/fetch_queue.sv'], the mutant is in rtl/fill_master.sv"

draw stale_patch
sed -i 's/^ *assign descending .*/ assign descending = element == 3'"'"'d3;/' \
  "$scratch/stale_patch/list/cdu_seed3.16.patch"
expect stale_patch "cdu_seed3.16.patch does not apply to rtl/"

draw broken_patch
sed -i 's/^+  assign head_done    = line_done_valid \&\& 1.b1;/+  assign head_done    = line_done_valid \&\&;/' \
  "$scratch/broken_patch/list/cdu_seed3.95.patch"
expect broken_patch "unit test fetch_queue gave no verdict"

# DRAW
draw caught_in_draw
sed -i 's/^0,all,survived,,/0,all,caught,test=basic,/' "$scratch/caught_in_draw/cdu_seed3/mutants/mutants.csv"
expect caught_in_draw "cdu_seed3.0 is listed as a survivor, but the draw gives it 'caught'"

draw under_bar "66.667 % (at least 85), 20 of 30 caught (1 others proved equivalent, 1 set aside)"
expect under_bar "all under the bar with unit tests"

draw unread_item "25 of 30 caught"
expect unread_item "the all item reads '25 of 30 caught'"

draw other_failure "86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)"
expect other_failure "the mutant check failed with every item at its bar"

draw no_report
rm "$scratch/no_report/cdu_seed3/report.json"
expect no_report "report.json is missing"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
