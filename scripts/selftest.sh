#!/usr/bin/env bash
set -uo pipefail
status=0
mkdir -p build/selftest

# FLOORPLAN CHECK ON A SPOILED DATABASE
GOOD_ODB=build/lce_bank/4_place.odb BAD_ODB=build/selftest/bad_floorplan.odb \
  openroad -no_init -exit tests/cases/bad_floorplan.tcl > build/selftest/bad_floorplan.log 2>&1 || status=1
openroad -python -exit scripts/check_floorplan.py lce_bank build/selftest/bad_floorplan.odb > build/selftest/check_bad.log 2>&1
if [ $? -ne 1 ]; then
  echo "SELFTEST FAIL: the floorplan check passed a spoiled database"; status=1
fi
for text in "orientation" "every scan flop on a chain" "no pin above M5" "SLVT" "pins on their edges"; do
  grep -q "^FAIL .*$text" build/selftest/check_bad.log || { echo "SELFTEST FAIL: '$text' not caught"; status=1; }
done

# CROSSBAR BIT-SLICE PIN RULES ON A SPOILED FLOORPLAN
GOOD_ODB=build/lce_xbar/2_floorplan.odb BAD_ODB=build/selftest/bad_xbar.odb \
  openroad -no_init -exit tests/cases/bad_xbar_floorplan.tcl > build/selftest/bad_xbar.log 2>&1 || status=1
openroad -python -exit scripts/check_floorplan.py lce_xbar build/selftest/bad_xbar.odb > build/selftest/check_bad_xbar.log 2>&1
if [ $? -ne 1 ]; then
  echo "SELFTEST FAIL: the floorplan check passed a spoiled crossbar"; status=1
fi
for text in "N edge: data bits ascending" "W edge: 1024 data pins, each bit" "north and south edges: data bits in the same order"; do
  grep -q "^FAIL .*$text" build/selftest/check_bad_xbar.log || { echo "SELFTEST FAIL: '$text' not caught"; status=1; }
done
# and the good floorplan passes them
openroad -python -exit scripts/check_floorplan.py lce_xbar build/lce_xbar/2_floorplan.odb > build/selftest/check_good_xbar.log 2>&1
if grep -q "^FAIL .*\(edge\|edges\):" build/selftest/check_good_xbar.log || [ "$(grep -c '^pass .*\(edge\|edges\):' build/selftest/check_good_xbar.log)" -ne 8 ]; then
  echo "SELFTEST FAIL: the good crossbar floorplan did not pass the bit-slice rules"; status=1
fi

# CLOCK GATE SPLIT (flow/scripts/gate_split.tcl) ON THE CROSSBAR'S FLOORPLAN
# A load left open by a spoiled move must stop the split on FLW-0533.
GOOD_ODB=build/lce_xbar/2_floorplan.odb GATE_SPLIT_SINKS=64 \
  openroad -no_init -exit tests/cases/gate_split_open.tcl > build/selftest/gate_split_open.log 2>&1
if ! grep -q "FLW-0533" build/selftest/gate_split_open.log || grep -q "^gate split: no error" build/selftest/gate_split_open.log; then
  echo "SELFTEST FAIL: the clock gate split passed an open clock sink"; status=1
fi
# A buffer on a word gate's clock moves whole with its 40 loads, and every register keeps a
# gate of the original's master and inputs.
GOOD_ODB=build/lce_xbar/2_floorplan.odb GATE_SPLIT_SINKS=64 \
  openroad -no_init -exit tests/cases/gate_split_buffer.tcl > build/selftest/gate_split_buffer.log 2>&1 || status=1
grep -q "FLW-0532\] 16 clock gates of more than 64 sinks split" build/selftest/gate_split_buffer.log \
  || { echo "SELFTEST FAIL: the clock gate split did not split the 16 word gates"; status=1; }
grep -q "^gate split check: [0-9]* registers behind gates, 0 with another" build/selftest/gate_split_buffer.log \
  || { echo "SELFTEST FAIL: a register lost its clock gate's function in the split"; status=1; }
grep -q "^gate split check: buffer on .*, 40 loads behind it" build/selftest/gate_split_buffer.log \
  || { echo "SELFTEST FAIL: the clock gate split broke up a buffer's loads"; status=1; }

[ $status -eq 0 ] && echo "SELFTEST PASS" || echo "SELFTEST FAIL"
exit $status
