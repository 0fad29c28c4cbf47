#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build_root=${BUILD:-$root/build/tests/lanes}
runs="+test=basic +test=random+seed=1 +test=random+seed=2"
failed=""

# Each argument replaces the RTL file of the same name, to try the runs on a changed copy.
design=$(cd "$root" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
for replacement in "$@"; do
  if ! echo " $design " | grep -q "/$(basename "$replacement") "; then
    echo "lanes: $replacement matches no RTL file of design.json" >&2
    exit 2
  fi
done

for lanes in 4 6; do
  build="$build_root/lanes$lanes"
  mkdir -p "$build"

  # The bench never overrides a parameter, so the top is copied with its default changed.
  sed "s/parameter int LANES = 8\b/parameter int LANES = $lanes/" "$root/rtl/cdu.sv" > "$build/cdu.sv"
  if ! grep -q "parameter int LANES = $lanes\b" "$build/cdu.sv"; then
    echo "rtl/cdu.sv has no 'parameter int LANES = 8' to change" >&2
    exit 1
  fi

  rtl=""
  for file in $design; do
    path="$root/$file"
    [ "$file" = "rtl/cdu.sv" ] && path="$build/cdu.sv"
    for replacement in "$@"; do
      if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
        path=$(cd "$(dirname "$replacement")" && pwd)/$(basename "$replacement")
      fi
    done
    rtl="$rtl $path"
  done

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
