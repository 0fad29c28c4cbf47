#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD:-$root/build/tests/bist_fault}
failed=""

fault() {
  name=$1
  instance=$2
  mask=$3
  shift 3
  echo "fault in $instance $*, expected result $mask"
  make --no-print-directory -f "$root/tb/bench.mk" run BUILD="$build/$name" \
    MACRO_MODELS="$here/macro_stuck.v" \
    RUN="+test=bist +bist_fail_mask=$mask +fault_instance=$instance $*" || failed="$failed $name"
}

# The bench fails unless the result names exactly the faulty macros: lane 5's
# low dictionary is bit 11, the high dictionaries the even bits 0 to 14, lane
# 2's high dictionary bit 4, the translation macro of entry bits 63 to 0 bit 16
# and line-buffer macro 0 bit 18. A stuck cell is seen only if the test reads
# the array rather than its own write data.
fault lane5_low "g_lane[5].u_lane.u_dict_low" 000800
fault all_high "u_dict_high" 005555
fault lane2_high_cell "g_lane[2].u_lane.u_dict_high" 000010 +fault_word=77 +fault_bit=9
fault entry0_cell "g_entry[0].u_entry_ram" 010000 +fault_word=200 +fault_bit=33
fault line0_cell "g_bank[0].u_line_ram" 040000 +fault_word=37 +fault_bit=50

if [ -n "$failed" ]; then
  echo "failed:$failed"
  exit 1
fi
