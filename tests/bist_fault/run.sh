#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build="$root/build/tb/bist_fault"
failed=""

fault() {
  name=$1
  instance=$2
  mask=$3
  echo "fault in $instance, expected result $mask"
  make --no-print-directory -f "$root/tb/bench.mk" run BUILD="$build/$name" \
    DICTIONARY_MODEL="$here/dictionary_macro_stuck.v" \
    RUN="+test=bist +bist_fail_mask=$mask +fault_instance=$instance" || failed="$failed $name"
}

# The bench fails unless the result names exactly the faulty macros: lane 5's
# low dictionary is bit 11, the high dictionaries the even bits 0 to 14.
fault lane5_low "g_lane[5].u_lane.u_dict_low" 000800
fault all_high "u_dict_high" 005555

if [ -n "$failed" ]; then
  echo "failed:$failed"
  exit 1
fi
