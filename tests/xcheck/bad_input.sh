#!/bin/sh
# Passes only when the four-state check fails on a tag bank gate opened by a register that is never reset.
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build/tests/xcheck_bad_input}
rm -rf "$build"
mkdir -p "$build/rtl"

# BAD COPY
sed -e 's/^\( *\)\(assign bank_write = miss_valid .*\)$/\1\2\n\1logic bank_open;\n\1always_ff @(posedge clk) bank_open <= bank_open | bank_write;/' \
  -e 's/^\( *\.enable *\)(bank_write),$/\1(bank_write | bank_open),/' \
  "$root/rtl/line_tags.sv" > "$build/rtl/line_tags.sv"
if [ "$(grep -c bank_open "$build/rtl/line_tags.sv")" -ne 3 ]; then
  echo "FAIL  xcheck bad input: the copy of rtl/line_tags.sv did not take the unreset enable register"
  exit 1
fi

# EXPECTED FAILURE
BUILD="$build/run" "$here/run.sh" "$build/rtl/line_tags.sv" > "$build/run.out" 2>&1
status=$?
grep -E "XCHECK gate|clock gates checked" "$build/run/xcheck.log" | head -4
if [ $status -eq 0 ]; then
  echo "FAIL  xcheck bad input: the check passed with an unknown gate enable"
  exit 1
fi
if ! grep -q "XCHECK gate" "$build/run/xcheck.log"; then
  echo "FAIL  xcheck bad input: the check failed, but not on a gate"
  tail -5 "$build/run/xcheck.log"
  exit 1
fi
echo "PASS  xcheck bad input: the unreset gate enable was found"
