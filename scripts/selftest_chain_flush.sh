#!/usr/bin/env bash
# Self-test of the chain flush (scripts/chain_flush.sh): each spoiled copy of the crossbar's
# routed netlist, made under build/selftest_chain_flush, must fail, and for its own reason.
#   cut_swap  one chain cut (an SI on a functional net), two chains' scan inputs swapped
#   se_skip   one flop's SE tied low, one flop skipped by its successor's SI
#   no_chain  scan_out renamed, so no chain is found
#   unread    one statement the trace does not read
#   missing   no netlist at all
# The crossbar is the smaller partition (90 s a flush, 8 chains of 567 to 568 flops, run CF2);
# the two simulations run side by side, on two threads.
set -uo pipefail
good=${1:-build/lce_xbar/6_final.v}
dir=build/selftest_chain_flush
status=0
rm -rf "$dir"
mkdir -p "$dir"
[ -s "$good" ] || { echo "SELFTEST FAIL: no netlist $good"; exit 1; }

# The chains' order from the trace of the good netlist. The cut flop's D, which the spoil
# puts on its SI, is a net or an input port, as the netlist has it: the trace names either.
python3 scripts/chain_trace.py "$good" "$dir" > "$dir/trace_good.log" 2>&1 \
  || { echo "SELFTEST FAIL: trace of $good: $(tail -1 "$dir/trace_good.log")"; exit 1; }
flop() { awk -F'\t' -v k="$1" -v i="$2" '$1 == k && $2 == i { print $3 }' "$dir/flops.tsv"; }
cut_flop=$(flop 2 200)
cut_before=$(flop 2 199)
swap_a=$(flop 3 1)
swap_b=$(flop 4 1)
se_flop=$(flop 5 300)
skip_from=$(flop 6 98)
skip_to=$(flop 6 100)
for name in "$cut_flop" "$cut_before" "$swap_a" "$swap_b" "$se_flop" "$skip_from" "$skip_to"; do
  [ -n "$name" ] || { echo "SELFTEST FAIL: chains 2 to 6 are shorter than the spoils need"; exit 1; }
done

# The names go through the environment, as awk -v would read their backslashes as escapes.
# An instance is the lines from its cell and name to the first ');'.
pin_net() {  # FLOP PIN < netlist: the net on one pin
  FLOP="$1" PIN="$2" awk '
    BEGIN { flop = " " ENVIRON["FLOP"] " "; pin = "." ENVIRON["PIN"] "(" }
    !inside && $1 !~ /^(wire|input|output)$/ && index($0, flop) { inside = 1 }
    inside && index($0, pin) {
      rest = substr($0, index($0, pin) + length(pin))
      print substr(rest, 1, index(rest, ")") - 1)
      exit
    }
    inside && index($0, ");") { exit }'
}
respoil() {  # FLOP PIN NET < netlist > spoiled: one pin of one instance to another net
  FLOP="$1" PIN="$2" NET="$3" awk '
    BEGIN { flop = " " ENVIRON["FLOP"] " "; pin = "." ENVIRON["PIN"] "("; net = ENVIRON["NET"] }
    !inside && $1 !~ /^(wire|input|output)$/ && index($0, flop) { inside = 1 }
    inside && index($0, pin) && net != "" {
      at = index($0, pin) + length(pin)
      rest = substr($0, at)
      $0 = substr($0, 1, at - 1) net substr(rest, index(rest, ")"))
      edits++
    }
    { print }
    inside && index($0, ");") { inside = 0 }
    END { if (edits != 1) { print "respoil: " edits + 0 " edits" > "/dev/stderr"; exit 1 } }'
}

# cut_swap: chain 2 cut, its 200th flop's SI on that flop's D net; chains 3 and 4 each start at
#   the other's scan_in. se_skip: chain 5's 300th flop shifts D in (SE low), which the trace
#   cannot see; chain 6's 100th flop takes the 98th's QN, leaving the 99th on no chain, which
#   the simulation cannot see (a chain one flop shorter passes F1 to F3).
{ respoil "$cut_flop" SI "$(pin_net "$cut_flop" D < "$good")" < "$good" \
    | respoil "$swap_a" SI "$(pin_net "$swap_b" SI < "$good")" \
    | respoil "$swap_b" SI "$(pin_net "$swap_a" SI < "$good")" > "$dir/cut_swap.v"; } || status=1
{ respoil "$se_flop" SE "1'b0" < "$good" \
    | respoil "$skip_to" SI "$(pin_net "$skip_from" QN < "$good")" > "$dir/se_skip.v"; } || status=1
sed 's/scan_out/scan_q/g' "$good" > "$dir/no_chain.v"
sed '0,/^ wire /s//  assign unread = 1;\n wire /' "$good" > "$dir/unread.v"
for spoil in cut_swap se_skip; do
  [ "$(diff "$good" "$dir/$spoil.v" | grep -c '^>')" -ge 2 ] || { echo "SELFTEST FAIL: $spoil copy has too few edits"; status=1; }
done
grep -q "assign unread" "$dir/unread.v" || { echo "SELFTEST FAIL: unread copy is unchanged"; status=1; }

# Each case: the flush must exit 1 and its last lines must say why
run() {
  CHAIN_FLUSH_WORK="$dir/$1" scripts/chain_flush.sh lce_xbar "$2" > "$dir/$1.log" 2>&1
  echo $? > "$dir/$1.rc"
}
run cut_swap "$dir/cut_swap.v" &
run se_skip "$dir/se_skip.v" &
run no_chain "$dir/no_chain.v"
run unread "$dir/unread.v"
run missing "$dir/missing.v"
wait

expect() {
  local case=$1 text=$2
  if [ "$(cat "$dir/$case.rc" 2> /dev/null)" != 1 ]; then
    echo "SELFTEST FAIL: $case: the flush exited $(cat "$dir/$case.rc" 2> /dev/null), not 1"
    status=1
  elif ! grep -qF -- "$text" "$dir/$case.log"; then
    echo "SELFTEST FAIL: $case: no '$text' in $dir/$case.log"
    status=1
  else
    echo "selftest pass: $case: $text"
  fi
}
expect cut_swap "| 2 | 199 | - | - |"
expect cut_swap "breaks after $cut_before (position 199 from scan_in[2]): $cut_before reaches 0 scan inputs; back from scan_out[2] 369 flops, SI of $cut_flop comes from"
expect cut_swap "FAIL F3"
expect cut_swap "starts at scan_in[4]"
expect cut_swap "starts at scan_in[3]"
expect se_skip "first wrong flop 300 from scan_in: $se_flop"
expect se_skip "| 6 | 98 | - | - | 567 (odd) | FAIL F4: the trace found no whole chain; trace: breaks after $skip_from (position 98 from scan_in[6]): $skip_from reaches 2 scan inputs"
expect se_skip "FAIL: scan flops on no chain"
expect se_skip "CHAIN FLUSH FAIL lce_xbar"
expect no_chain "CHAIN FLUSH FAIL lce_xbar: trace:"
expect unread "statement 'assign' is not read"
expect missing "CHAIN FLUSH FAIL lce_xbar: no netlist"

[ $status -eq 0 ] && echo "SELFTEST PASS" || echo "SELFTEST FAIL"
exit $status
