#!/usr/bin/env python3
import re
import sys

# Errors of the PD_SW bank models inside a VDD_SW off window are expected, every other one counts.
text = open(sys.argv[1]).read()
windows = [(int(low), int(high)) for low, high in re.findall(r"off window (\d+) to (\d+) ps", text)]
reports = re.findall(r"^ERROR:.*\n\s*Time: (\d+)\s+Scope: (\S+)", text, re.M)
count = len(re.findall(r"^(ERROR|FATAL)", text, re.M)) - len(reports)
for moment, scope in reports:
    inside = any(low <= int(moment) <= high for low, high in windows)
    if not (inside and ".u_octet_sw." in scope):
        count += 1
print(count)
