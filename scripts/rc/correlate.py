#!/usr/bin/env python3
# Estimated against extracted data-path delay on the same paths, held to the specification's
# bounds: mean absolute error within 5% and 95% of paths within 10%.
import csv
import sys

import numpy

estimate_path, extracted_path = sys.argv[1], sys.argv[2]
with open(estimate_path) as handle:
    estimated = {(row["start"], row["end"]): float(row["delay_ps"]) for row in csv.DictReader(handle)}
with open(extracted_path) as handle:
    extracted = {(row["start"], row["end"]): row["delay_ps"] for row in csv.DictReader(handle)}

if len(estimated) < 2000:
    sys.exit(f"FAIL: only {len(estimated)} estimated paths, 2,000 wanted")
unmatched = [key for key in estimated if not extracted.get(key)]
if unmatched:
    sys.exit(f"FAIL: {len(unmatched)} paths have no extracted delay, first {unmatched[0]}")

pairs = numpy.array([(estimated[key], float(extracted[key])) for key in estimated])
error = (pairs[:, 0] - pairs[:, 1]) / pairs[:, 1]
mean_error = 100 * numpy.abs(error).mean()
within = 100 * (numpy.abs(error) <= 0.10).mean()
bias = 100 * error.mean()
print(f"paths {len(pairs)}, mean absolute error {mean_error:.2f}% (bias {bias:+.2f}%), "
      f"within 10%: {within:.1f}% of paths, worst {100 * numpy.abs(error).max():.1f}%")
failed = mean_error > 5.0 or within < 95.0
print("FAIL" if failed else "PASS")
sys.exit(1 if failed else 0)
