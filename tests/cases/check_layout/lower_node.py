import csv
import sys

source, target = sys.argv[1:3]

# Pull the first pin of the voltage file down to 1.0 V, 80 mV below the supply.
with open(source, newline="") as stream:
    rows = list(csv.reader(stream))
rows[1][5] = "1.000000"
with open(target, "w", newline="") as stream:
    csv.writer(stream, lineterminator="\n").writerows(rows)
print(f"{rows[1][0]}/{rows[1][1]} at 1.0 V")
