# Worst static drop of each supply net in 10 um row bands and columns, from a sign-off
# run's ir/NET.voltage.csv ('signoff help layout', ir):
#   python3 scripts/ir_bands.py build/signoff/lce_xbar 0.7
import collections
import csv
import sys

run, supply_v = sys.argv[1], float(sys.argv[2])
for net, level in (("VDD", supply_v), ("VSS", 0.0)):
    bands = collections.defaultdict(float)
    columns = collections.defaultdict(float)
    for row in csv.DictReader(open(f"{run}/ir/{net}.voltage.csv")):
        drop_mv = abs(float(row["Voltage"]) - level) * 1000
        band = int(float(row["Y location"]) // 10) * 10
        column = int(float(row["X location"]) // 10) * 10
        bands[band] = max(bands[band], drop_mv)
        columns[column] = max(columns[column], drop_mv)
    print(f"{net} worst drop in mV, 10 um row bands from y 0:", " ".join(f"{bands[b]:.1f}" for b in sorted(bands)))
    print(f"{net} worst drop in mV, 10 um columns from x 0:  ", " ".join(f"{columns[c]:.1f}" for c in sorted(columns)))
