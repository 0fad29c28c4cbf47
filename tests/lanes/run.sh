#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
runs="+test=basic +test=random+seed=1 +test=random+seed=2"
failed=""

for lanes in 4 6; do
  build="$root/build/tb/lanes$lanes"
  mkdir -p "$build"

  # The bench never overrides a parameter, so the top is copied with its default changed.
  sed "s/parameter int LANES = 8\b/parameter int LANES = $lanes/" "$root/rtl/cdu.sv" > "$build/cdu.sv"
  if ! grep -q "parameter int LANES = $lanes\b" "$build/cdu.sv"; then
    echo "rtl/cdu.sv has no 'parameter int LANES = 8' to change" >&2
    exit 1
  fi
  rtl=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' |
    tr ' ' '\n' | sed "s|^rtl/cdu.sv$|$build/cdu.sv|; t; s|^|$root/|" | tr '\n' ' ')

  for run in $runs; do
    run=$(echo "$run" | sed 's/+/ +/g; s/^ //')
    echo "LANES = $lanes: $run"
    make --no-print-directory -f "$root/tb/bench.mk" run BUILD="$build" RTL="$rtl" RUN="$run" \
      LOG="$build/$(echo "$run" | tr -d '+ =').log" || failed="$failed, $lanes lanes $run"
  done
done

if [ -n "$failed" ]; then
  echo "failed:${failed#,}"
  exit 1
fi
