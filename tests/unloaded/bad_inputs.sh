#!/bin/sh
# Usage: tests/unloaded/bad_inputs.sh SCRATCH_FOLDER
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
scratch=$1
passed=0
failed=0
rm -rf "$scratch"
mkdir -p "$scratch"
cd "$root" || exit 1

# A case passes when its command ends with the expected status and prints the expected words.
expect() {
  name=$1
  want=$2
  words=$3
  shift 3
  "$@" > "$scratch/$name.log" 2>&1
  status=$?
  if [ $status -eq "$want" ] && grep -q "$words" "$scratch/$name.log"; then
    echo "PASS  $name: $(grep -m1 "$words" "$scratch/$name.log")"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: exit $status (expected $want), '$words' not found in $scratch/$name.log"
    failed=$((failed + 1))
  fi
}

# FINAL LAYOUT
# A DEF of a buffer and a flop between ports, a tie cell on the reset, a fill cell and an open spare gate. The
# routes of the output net hold coordinates in parentheses, which must not be read as connections.
layout() {
  cat <<DEF
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 0 ) ( 100000 20000 ) ( 0 20000 ) ;
COMPONENTS 6 ;
    - buffer sg13g2_buf_1 + PLACED ( 0 0 ) N ;
    - flop sg13g2_dfrbpq_1 + PLACED ( 10000 0 ) N ;
    - tie sg13g2_tiehi + PLACED ( 30000 0 ) N ;
    - fill sg13g2_fill_1 + PLACED ( 40000 0 ) N ;
    - spare_gate_0_0 sg13g2_inv_1 + PLACED ( 50000 0 ) N ;
$1
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( flop CLK ) + USE CLOCK ;
    - in ( PIN in ) ( buffer A ) + USE SIGNAL ;
    - middle ( buffer X )
      ( flop D ) + USE SIGNAL ;
    - out ( flop Q ) ( PIN out ) + USE SIGNAL
      + ROUTED Metal2 ( 12000 1000 ) ( * 15000 )
      NEW Metal3 ( 12000 15000 ) ( 0 * ) ;
    - high ( tie L_HI ) ( flop RESET_B ) ( spare_gate_0_0 A ) + USE SIGNAL ;
$2
END NETS
END DESIGN
DEF
}

final_case() {
  layout "$2" "$3" > "$scratch/$1.def"
  expect "$1" "$4" "$5" python3 scripts/check_unloaded.py --def "$scratch/$1.def"
}

final_case final_good "" "" 0 "PASS  unloaded instances: 0 of 3 instances"
final_case final_unloaded_buffer "    - extra sg13g2_buf_4 + PLACED ( 60000 0 ) N ;" \
  "    - clk_copy ( extra X ) + USE CLOCK ;
    - in_copy ( extra A ) ( tie L_HI ) + USE SIGNAL ;" 1 "FAIL  extra (sg13g2_buf_4) drives only clk_copy"
final_case final_open_output "    - extra sg13g2_buf_4 + PLACED ( 60000 0 ) N ;" \
  "    - in_copy ( PIN in ) ( extra A ) + USE SIGNAL ;" 1 "FAIL  extra (sg13g2_buf_4) has no output net"
final_case final_unloaded_tie "    - low sg13g2_tielo + PLACED ( 60000 0 ) N ;" \
  "    - zero ( low L_LO ) + USE SIGNAL ;" 1 "FAIL  low (sg13g2_tielo) drives only zero"
final_case final_unknown_master "    - extra no_such_cell + PLACED ( 60000 0 ) N ;" "" 2 "masters without a LEF macro"
final_case final_unknown_pin "" "    - odd ( buffer Y ) ( flop D ) + USE SIGNAL ;" 2 "has no signal pin Y"

# CLOCK STAGE
# A netlist with a root buffer, a clock gate and a leaf buffer in front of two flops, and its clock.
cat > "$scratch/small.sdc" <<SDC
create_clock -name clk -period 6.25 [get_ports clk]
SDC
netlist() {
  cat <<NETLIST
module small (clk, enable, test, reset_n, d, q0, q1);
  input clk, enable, test, reset_n, d;
  output q0, q1;
  wire root, gated, leaf;
  sg13g2_buf_4 u_root (.A(clk), .X(root));
  sg13g2_slgcp_1 u_gate (.CLK(root), .GATE(enable), .SCE(test), .GCLK(gated));
  sg13g2_buf_4 u_leaf (.A(gated), .X(leaf));
  sg13g2_dfrbpq_1 u_flop0 (.CLK(leaf), .D(d), .RESET_B(reset_n), .Q(q0));
  sg13g2_dfrbpq_1 u_flop1 (.CLK(root), .D(q0), .RESET_B(reset_n), .Q(q1));
$1
endmodule
NETLIST
}

clock_case() {
  netlist "$2" > "$scratch/$1.v"
  expect "$1" "$3" "$4" ${MAKE:-make} --no-print-directory check-clock-tree THREADS=1 FLOW_DIR="$scratch" \
    FLOW_SDC="$scratch/small.sdc" CLOCK_NETLIST="$scratch/$1.v" CLOCK_TOP=small
}

clock_case clock_good "" 0 "each of the 3 clock cells drives a load"
clock_case clock_unloaded_leaf "  wire dead;
  sg13g2_buf_4 u_dead (.A(root), .X(dead));" 2 "u_dead (sg13g2_buf_4) drives nothing"
clock_case clock_open_inverter "  sg13g2_inv_4 u_open (.A(leaf));" 2 "u_open (sg13g2_inv_4) drives nothing"
clock_case clock_unloaded_gate "  wire idle;
  sg13g2_slgcp_1 u_idle_gate (.CLK(root), .GATE(enable), .SCE(test), .GCLK(idle));" 2 \
  "u_idle_gate (sg13g2_slgcp_1) drives nothing"
printf '' > "$scratch/none.sdc"
expect clock_no_clock 2 "no clock cells found" ${MAKE:-make} --no-print-directory check-clock-tree THREADS=1 \
  FLOW_DIR="$scratch" FLOW_SDC="$scratch/none.sdc" CLOCK_NETLIST="$scratch/clock_good.v" CLOCK_TOP=small

echo "unloaded bad inputs: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
