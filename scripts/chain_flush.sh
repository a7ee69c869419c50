#!/usr/bin/env bash
# Chain flush of one partition's gate netlist: trace the chains, build the cell models,
# simulate the shift with Icarus Verilog, report each chain.
#   scripts/chain_flush.sh LEVEL NETLIST
# Work folder build/chain_flush/LEVEL, or CHAIN_FLUSH_WORK. Exit 0 only when chains were found
# and every one passes; a missing tool or file, an unread netlist, a crash or a time-out fails.
set -uo pipefail
level=${1:?LEVEL}
netlist=${2:?NETLIST}
work=${CHAIN_FLUSH_WORK:-build/chain_flush/$level}
# Four times the bank's flush alone, the longer one (229 s, 2,685 cycles; Runs, Chain flush)
limit=${CHAIN_FLUSH_TIMEOUT:-900}

fail() {
  echo "CHAIN FLUSH FAIL $level: $*"
  exit 1
}
for tool in python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -s "$netlist" ] || fail "no netlist $netlist"
rm -rf "$work"
mkdir -p "$work"
start=$(date +%s)

# TRACE AND MODELS
python3 scripts/chain_trace.py "$netlist" "$work" > "$work/trace.log" 2>&1 \
  || fail "trace: $(tail -1 "$work/trace.log")"
python3 scripts/chain_models.py "$netlist" "$work/cells.v" > "$work/models.log" 2>&1 \
  || fail "models: $(tail -1 "$work/models.log")"

# SIMULATION
# The models come before the netlist, which takes their time scale.
iverilog -g2012 -s lce_chain_flush_tb -I "$work" -o "$work/sim" \
  tb/lce_chain_flush_tb.sv "$work/cells.v" tb/models/*.sv "$netlist" > "$work/compile.log" 2>&1 \
  || fail "compile: $(grep -m1 -i error "$work/compile.log")"
timeout "$limit" vvp -n "$work/sim" > "$work/run.log" 2>&1
rc=$?
[ $rc -eq 124 ] && fail "simulation timed out after $limit s"
[ $rc -eq 0 ] || fail "simulation exited $rc (see $work/run.log)"
grep -q '^CHAIN FLUSH \(PASS\|FAIL\)' "$work/run.log" || fail "no verdict from the bench (see $work/run.log)"
seconds=$(( $(date +%s) - start ))

# REPORT
python3 scripts/chain_report.py "$work" "$level" "$netlist" "$seconds" | tee "$work/report.txt"
