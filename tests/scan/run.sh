#!/bin/sh
# Usage: tests/scan/run.sh [NETLIST], with the final netlist of the flow as the default. USED_SPARES names the
# list of spares that an ECO connected.
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
netlist=$(realpath "${1:-$root/build/flow/6_final.v}")
build=${BUILD:-$root/build/scan}
mkdir -p "$build"
if [ ! -f "$netlist" ]; then
  echo "FAIL  scan shift: no netlist at $netlist"
  exit 1
fi

# TRACE
# The simulation runs even when the trace fails, so that a broken chain shows in both.
python3 "$here/chains.py" "$netlist" --plusargs "$build/plusargs.txt" ${USED_SPARES:+--used-spares "$USED_SPARES"}
traced=$?
[ -s "$build/plusargs.txt" ] || exit 1

# SHIFT
make --no-print-directory -f "$here/scan.mk" run BUILD="$build" NETLIST="$netlist" \
  PLUSARGS="$(cat "$build/plusargs.txt")"
shifted=$?

[ "$traced" -eq 0 ] && [ "$shifted" -eq 0 ]
