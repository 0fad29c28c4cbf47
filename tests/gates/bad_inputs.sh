#!/bin/bash
# Usage: bad_inputs.sh BUILD_FOLDER HARNESS_COMMAND...
root=$(cd "$(dirname "$0")/../.." && pwd)
rm -rf "$1"
mkdir -p "$1"
build=$(cd "$1" && pwd)
shift
harness=("$@")
passed=0
failed=0

# $(tree NAME FILE SED_SCRIPT) copies rtl/ with one file changed, and fails if the change did not apply.
tree() {
  mkdir -p "$build/trees/$1"
  cp -r "$root/rtl" "$build/trees/$1/rtl"
  sed -i -e "$3" "$build/trees/$1/rtl/$2"
  if cmp -s "$root/rtl/$2" "$build/trees/$1/rtl/$2"; then
    echo "FAIL  bad input $1: the change to rtl/$2 did not apply"
    exit 1
  fi
}

# expect NAME MESSAGE CASE_LINE [HARNESS OPTIONS...]
expect() {
  local name=$1 message=$2 line=$3
  shift 3
  echo "$line" > "$build/$name.cases"
  "${harness[@]}" --cases "$build/$name.cases" --build "$build/$name" "$@" > "$build/$name.out" 2>&1
  local status=$?
  local shown
  shown=$(grep -F -m 1 -- "$message" "$build/$name.out")
  if [ -n "$unsimulated" ] && [ -e "$build/$name" ]; then
    echo "FAIL  $name: the harness simulated a case list that it should have refused"
    failed=$((failed + 1))
  elif [ $status -ne 0 ] && [ -n "$shown" ]; then
    echo "PASS  $name: $shown"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: exit $status without \"$message\""
    sed 's/^/      /' "$build/$name.out" | tail -5
    failed=$((failed + 1))
  fi
}

# CASES THAT CANNOT APPLY
unsimulated=1
expect missing_file "is not an RTL file of design.json" \
  "line_tags_closed rtl/line_tag.sv g_bank[*].u_clock_gate closed"
expect missing_instance "instance g_bank[*].u_tags_gate found 0 times" \
  "line_tags_closed rtl/line_tags.sv g_bank[*].u_tags_gate closed"
expect missing_term "term flush found 0 times in the assign of bank_write" \
  "line_tags_flush rtl/line_tags.sv g_bank[*].u_clock_gate flush"

tree doubled_term line_tags.sv 's/^\( *assign bank_write = miss_valid && victim\[5:3\] == 3.(b)\);$/\1 \&\& miss_valid;/'
expect doubled_term "term miss_valid found 2 times in the assign of bank_write" \
  "line_tags_miss rtl/line_tags.sv g_bank[*].u_clock_gate miss_valid" --rtl-root "$build/trees/doubled_term"

tree split_assign translation.sv 's/^\( *assign bank_write = install &&\) \(install_set.*\)$/\1\n      \2/'
expect split_assign "the assign of enable bank_write does not end on its first line" \
  "translation_install rtl/translation.sv g_tag_bank[*].u_clock_gate install" --rtl-root "$build/trees/split_assign"

tree no_assign line_tags.sv 's/^\( *\)assign \(bank_write = miss_valid .*\)$/\1always_comb \2/'
expect no_assign "enable bank_write has no assign statement beside its gate" \
  "line_tags_miss rtl/line_tags.sv g_bank[*].u_clock_gate miss_valid" --rtl-root "$build/trees/no_assign"

echo "line_tags_closed caught-by=line_tags+no_such_option kept open by the scan enable" > "$build/unknown_unit_run.survivors"
expect unknown_unit_run "caught-by=line_tags+no_such_option is no run of tests/unit/control.mk" \
  "line_tags_closed rtl/line_tags.sv g_bank[*].u_clock_gate closed" --survivors "$build/unknown_unit_run.survivors"

# CASES THAT SIMULATE
unsimulated=
# The tag banks load on bank_write alone, so a flush term in their gate's enable can be dropped unseen.
tree flush_term line_tags.sv 's/^\( *\)\(assign bank_write = miss_valid .*\)$/\1\2\n\1logic bank_gate_enable;\n\1assign bank_gate_enable = bank_write | flush;/; s/^\( *\.enable *\)(bank_write),$/\1(bank_gate_enable),/'
expect survivor "SURVIVED every run" \
  "line_tags_flush rtl/line_tags.sv g_bank[*].u_clock_gate flush" --rtl-root "$build/trees/flush_term"

# Dropping the added flush term gives back the unchanged tag banks, on which the line tags unit test passes.
echo "line_tags_flush caught-by=line_tags the banks load on bank_write alone" > "$build/passing_unit_test.survivors"
expect passing_unit_test "but its listed unit test line_tags passes" \
  "line_tags_flush rtl/line_tags.sv g_bank[*].u_clock_gate flush" --rtl-root "$build/trees/flush_term" \
  --survivors "$build/passing_unit_test.survivors"

# The fill master unit test forces the descriptor count by name, so it does not compile once the count is renamed.
tree renamed_count fill_master.sv 's/\bdesc_count\b/desc_entries/g'
echo "fill_desc_pointer_reset caught-by=fill_master+desc_read_start=5 pointers left apart" > "$build/unit_no_verdict.survivors"
expect unit_no_verdict "unit test fill_master +desc_read_start=5 gave no verdict" \
  "fill_desc_pointer_reset rtl/fill_master.sv u_desc_pointer_gate reset_q" --rtl-root "$build/trees/renamed_count" \
  --survivors "$build/unit_no_verdict.survivors"

echo "line_tags_closed kept open by the scan enable" > "$build/caught_survivor.survivors"
expect caught_survivor "but listed as a survivor" \
  "line_tags_closed rtl/line_tags.sv g_bank[*].u_clock_gate closed" --survivors "$build/caught_survivor.survivors"

tree closed_baseline line_tags.sv 's/^\( *\.enable *\)(bank_write),$/\1(1'"'"'b0),/'
expect failing_baseline "baseline: the unchanged RTL fails" \
  "translation_closed rtl/translation.sv g_tag_bank[*].u_clock_gate closed" --rtl-root "$build/trees/closed_baseline"

# A replication count of zero does not compile, so this case gives no verdict.
tree compile_error line_tags.sv 's/^\( *\)\(assign bank_write = miss_valid .*\)$/\1\2\n\1localparam int COPIES = 1;\n\1logic bank_gate_enable;\n\1assign bank_gate_enable = bank_write | {COPIES{flush}};/; s/^\( *\.enable *\)(bank_write),$/\1(bank_gate_enable),/'
expect compile_error "gave no verdict" \
  "line_tags_copies rtl/line_tags.sv g_bank[*].u_clock_gate COPIES" --rtl-root "$build/trees/compile_error"

echo "bad inputs: $passed passed, $failed failed"
[ $failed -eq 0 ]
