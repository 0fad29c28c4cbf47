#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build/tests/xcheck}
mkdir -p "$build"

# Each argument replaces the RTL file of the same name, to try the check on a changed copy.
design=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
rtl=""
used=0
for file in $design; do
  path="$root/$file"
  for replacement in "$@"; do
    if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
      path=$(cd "$(dirname "$replacement")" && pwd)/$(basename "$replacement")
      used=$((used + 1))
    fi
  done
  rtl="$rtl $path"
done
if [ "$used" -ne "$#" ]; then
  echo "xcheck: a replacement file matches no RTL file of design.json" >&2
  exit 2
fi

# The make include's default simulator runs in four states. The testbench
# fails when the start state is not unknown, so a two-state run cannot pass.
unset SIMULATOR
make --no-print-directory -f "$root/tb/bench.mk" run BUILD="$build" TOP=xcheck_tb RTL="$rtl" \
  BENCH="$root/tb/cdu_tb_pkg.sv $root/tb/flash_model.sv $here/xcheck_tb.sv" RUN="" LOG="$build/xcheck.log"
status=$?
grep "^xcheck:" "$build/xcheck.log"
exit $status
