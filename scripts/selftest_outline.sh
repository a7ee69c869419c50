#!/usr/bin/env bash
# Self-test of scripts/outline.py: the good inputs must pass, and each spoiled copy of one input
# must fail for its own reason. Takes the script's arguments less the output (make selftest-outline).
set -uo pipefail
dir=build/selftest/outline
mkdir -p $dir
good=("$@")
status=0

# The good arguments with one option's value replaced.
with() {
  local option=$1 value=$2 args=() i
  for ((i = 0; i < ${#good[@]}; i++)); do
    args+=("${good[i]}")
    if [ "${good[i]}" = "$option" ]; then
      args+=("$value"); i=$((i + 1))
    fi
  done
  echo "${args[@]}"
}

value() {
  local i
  for ((i = 0; i < ${#good[@]}; i++)); do
    [ "${good[i]}" = "$1" ] && { echo "${good[i + 1]}"; return; }
  done
  echo "SELFTEST FAIL: no $1 among the arguments" >&2; exit 1
}

# A spoil must exit 1 and name its reason.
expect() {
  local name=$1 reason=$2; shift 2
  python3 scripts/outline.py "$@" $dir/$name.txt > $dir/$name.out 2>&1
  local rc=$?
  if [ $rc -ne 1 ] || ! grep -q -- "$reason" $dir/$name.out; then
    echo "SELFTEST FAIL: $name exited $rc without '$reason'"; status=1
  else
    echo "caught  $name: $(tail -n 1 $dir/$name.out)"
  fi
}

bank_log=$(value --bank-log)
xbar_log=$(value --xbar-log)
top_log=$(value --top-log)
config=$(value --top-config)

python3 scripts/outline.py "${good[@]}" $dir/good.txt > $dir/good.out 2>&1
if [ $? -ne 0 ] || [ "$(grep -c 'as logged' $dir/good.out)" -ne 3 ]; then
  echo "SELFTEST FAIL: the good inputs did not pass"; status=1
else
  echo "passed  good inputs"
fi

grep -v 'FLW-0304' "$bank_log" > $dir/no_flw0304.log
expect no_flw0304 "0 lines with 'FLW-0304]'" $(with --bank-log $dir/no_flw0304.log)

sed 's/macros [0-9.]* um2, //' "$bank_log" > $dir/cut_flw0304.log
expect cut_flw0304 "unparsed line" $(with --bank-log $dir/cut_flw0304.log)

# R6's outline (41%, 116 um column) is not the bank's floorplan at 54.3% on its SRAM stack (R16).
sed 's/die [0-9.]* x [0-9.]* um, core/die 184.680 x 214.380 um, core/' "$bank_log" > $dir/bank_die.log
expect bank_die "lce_bank die at 54%: 202.716 x 151.740 um given, 184.680 x 214.380 um logged" \
  $(with --bank-log $dir/bank_die.log)

sed 's/^die .*/die 950.0 x 277.02 um/' "$top_log" > $dir/top_die.log
expect top_die "lce_top die: 989.388 x 214.380 um given, 950.000" $(with --top-log $dir/top_die.log)

sed 's/^lce_bank [0-9.]* x /lce_bank 180.0 x /' "$top_log" > $dir/top_views.log
expect top_views "lce_bank die read by the top" $(with --top-log $dir/top_views.log)

sed 's/, die [0-9.]* x /, die 90.000 x /' "$xbar_log" > $dir/xbar_die.log
expect xbar_die "lce_xbar die at 30%: 90.396 x 139.860 um given, 90.000" $(with --xbar-log $dir/xbar_die.log)

sed 's/ slot pins an edge, utilisation [0-9.]*%/ crossing bits/' "$xbar_log" > $dir/xbar_old.log
expect xbar_old "unparsed line" $(with --xbar-log $dir/xbar_old.log)

grep -v 'BAND_HEIGHT' "$config" > $dir/no_band.mk
expect no_band "no BAND_HEIGHT" $(with --top-config $dir/no_band.mk)

expect no_netlist "No such file" $(with --xbar-netlist $dir/missing_1_synth.v)

expect wrong_netlist "against 3643.7 and 0.0 um2 logged" $(with --xbar-netlist "$(value --bank-netlist)")

[ $status -eq 0 ] && echo "SELFTEST PASS" || echo "SELFTEST FAIL"
exit $status
