#!/usr/bin/env bash
set -uo pipefail
status=0
dir=${SELFTEST_DIR:-build/selftest/flat}
top=${TOP_OUT:-build/signoff/lce_top}
bank=${BANK_OUT:-build/signoff/lce_bank}
xbar=${XBAR_OUT:-build/signoff/lce_xbar}
sdc=flow/constraints/lce_top.sdc
reference=timing/func/SS/effective.sdc
# SELFTEST_ONLY names some cases, to see one fail on its own; the verdict then says so.
only=${SELFTEST_ONLY:-}
mkdir -p "$dir"

# GOOD INPUTS
# Each case spoils one input of a good set; without the good set a failure proves nothing.
for file in "$top/layout/final.v" "$top/parasitics/SS.spef" "$bank/layout/final.v" "$bank/parasitics/SS.spef" \
            "$xbar/layout/final.v" "$xbar/parasitics/SS.spef" "$top/$reference"; do
  if [ ! -s "$file" ]; then
    echo "SELFTEST FAIL: good input $file missing"; exit 1
  fi
done

# A bank folder of links to the good files, for one of them to be replaced.
bank_copy() {
  mkdir -p "$1/layout" "$1/parasitics"
  ln -sf "$(realpath "$bank/layout/final.v")" "$1/layout/final.v"
  ln -sf "$(realpath "$bank/parasitics/SS.spef")" "$1/parasitics/SS.spef"
}

# A top folder of links to the good files, its reference for a case to write.
top_copy() {
  mkdir -p "$1/layout" "$1/parasitics" "$1/$(dirname $reference)"
  ln -sf "$(realpath "$top/layout/final.v")" "$1/layout/final.v"
  ln -sf "$(realpath "$top/parasitics/SS.spef")" "$1/parasitics/SS.spef"
}

# The script must fail, and for the spoiled input's reason.
expect_failure() {
  local name=$1 message=$2
  shift 2
  if [ -n "$only" ] && [[ " $only " != *" $name "* ]]; then
    return
  fi
  env MODE=func CORNER=SS TOP_OUT="$top" BANK_OUT="$bank" XBAR_OUT="$xbar" FLAT_DIR="$dir/$name" "$@" \
    scripts/flat_sta.sh > "$dir/$name.log" 2>&1
  local exit_status=$?
  if [ $exit_status -eq 0 ]; then
    echo "SELFTEST FAIL: $name passed the flat timing script"; status=1
  elif ! grep -q "$message" "$dir/$name.log"; then
    echo "SELFTEST FAIL: $name failed without '$message' (log $dir/$name.log)"; status=1
  else
    echo "selftest: $name failed as it should (exit $exit_status): $(grep -m1 "$message" "$dir/$name.log")"
  fi
}

# MISSING SPEF
rm -rf "$dir/missing_spef"
bank_copy "$dir/missing_spef"
rm "$dir/missing_spef/parasitics/SS.spef"
expect_failure missing_spef "lce_bank input .*SS.spef missing or empty" BANK_OUT="$dir/missing_spef"

# TRUNCATED SPEF
# Cut before the middle net, so that the file still parses and only the annotation check can catch it.
rm -rf "$dir/truncated_spef"
bank_copy "$dir/truncated_spef"
rm "$dir/truncated_spef/parasitics/SS.spef"
nets=$(grep -c '^\*D_NET' "$bank/parasitics/SS.spef")
awk -v half=$((nets / 2)) '/^\*D_NET/ && ++count > half { exit } { print }' "$bank/parasitics/SS.spef" \
  > "$dir/truncated_spef/parasitics/SS.spef"
expect_failure truncated_spef "drivers unannotated" BANK_OUT="$dir/truncated_spef"

# UNLINKED MODULE
rm -rf "$dir/unlinked_bank"
bank_copy "$dir/unlinked_bank"
rm "$dir/unlinked_bank/layout/final.v"
sed 's/^module lce_bank /module lce_bank_renamed /' "$bank/layout/final.v" > "$dir/unlinked_bank/layout/final.v"
expect_failure unlinked_bank "module lce_bank unlinked" BANK_OUT="$dir/unlinked_bank"

# SDC NAME THAT MATCHES NOTHING
{ cat "$sdc"; echo 'set_false_path -hold -to [get_cells u_no_such_register]'; } > "$dir/unmatched.sdc"
expect_failure unmatched_sdc "does not read clean" TOP_SDC="$dir/unmatched.sdc"

# UNCONSTRAINED DESIGN
# The core clock alone, 1111 ps as in the top's SDC: ring_clk registers unclocked, ports undelayed.
printf '%s\n' 'create_clock -name clk -period 1111 [get_ports clk]' 'set_propagated_clock [all_clocks]' \
  > "$dir/unconstrained.sdc"
expect_failure unconstrained "check_setup found unconstrained" TOP_SDC="$dir/unconstrained.sdc"

# FAILING PATHS
# The same constraints with a clock uncertainty that no path of clk can meet, once for setup
# and once for hold: the script must fail on the slack itself, after its report.
{ cat "$sdc"; echo 'set_clock_uncertainty -setup 2000 [get_clocks clk]'; } > "$dir/failing_setup.sdc"
expect_failure failing_setup "setup WNS -[0-9.]* ps below 0" TOP_SDC="$dir/failing_setup.sdc"
{ cat "$sdc"; echo 'set_clock_uncertainty -hold 2000 [get_clocks clk]'; } > "$dir/failing_hold.sdc"
expect_failure failing_hold "hold WNS -[0-9.]* ps below 0" TOP_SDC="$dir/failing_hold.sdc"

# PORT BUDGET REFERENCES
# The top run's reference pins, read from its effective SDC, replace the
# session's own pick; each spoiled form must stop the run.
good_pin=$(grep -m1 -o -- '-clock \[get_clocks {clk}\].*-reference_pin \[get_pins {[^}]*}\]' "$top/$reference" \
  | sed 's/.*-reference_pin \[get_pins {\([^}]*\)}\]/\1/')
if [ -z "$good_pin" ]; then
  echo "SELFTEST FAIL: no clk reference pin in the good $top/$reference"; exit 1
fi
# Writes the good reference file with one sed script applied, into a top copy.
spoil_reference() {
  local name=$1 script=$2
  rm -rf "$dir/$name"
  top_copy "$dir/$name"
  sed "$script" "$top/$reference" > "$dir/$name/$reference"
}

rm -rf "$dir/missing_reference"
top_copy "$dir/missing_reference"
expect_failure missing_reference "lce_top reference file .*effective.sdc missing or empty" TOP_OUT="$dir/missing_reference"

# One port delay without its reference pin: the file no longer says where that budget counts from.
spoil_reference unreferenced '0,/^set_input_delay .*-reference_pin/s/ -reference_pin \[get_pins {[^}]*}\]//'
expect_failure unreferenced "port delay without a clock and reference pin" TOP_OUT="$dir/unreferenced"

# Two reference pins for clk: which one the top run used is unknown.
spoil_reference two_references "0,/-clock \[get_clocks {clk}\]/s/{[^}]*\/CLK}/{u_ring_node.left_q[2]\$_SDFF_PN0_\/CLK}/"
expect_failure two_references "clock clk has 2 reference pins" TOP_OUT="$dir/two_references"

# Every clk budget against a bank's register, the pick that the session itself made in run T23.
bank_pin='u_bank1/u_accum.gen_entry[141].data_q[14]$_SDFF_PP0_/CLK'
spoil_reference partition_reference "s|{$(printf '%s' "$good_pin" | sed 's/[][$.*^/|]/\\&/g')}|{$bank_pin}|"
expect_failure partition_reference "is no clock pin of a register of lce_top's own" TOP_OUT="$dir/partition_reference"

# A register that the netlist does not hold.
spoil_reference unknown_reference "s|{$(printf '%s' "$good_pin" | sed 's/[][$.*^/|]/\\&/g')}|{u_no_such_register/CLK}|"
expect_failure unknown_reference "reference pin u_no_such_register/CLK of clock clk not found" TOP_OUT="$dir/unknown_reference"

if [ -n "$only" ]; then
  echo "selftest: only $only run"
fi
[ $status -eq 0 ] && echo "SELFTEST PASS" || echo "SELFTEST FAIL"
exit $status
