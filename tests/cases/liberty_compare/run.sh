#!/bin/sh
here=$(cd "$(dirname "$0")" && pwd)
compare="python3 $here/../../../scripts/compare_liberty.py"
expected=+12.50
status=0

# good pair
if ! report=$($compare "$here/first.lib" "$here/second.lib"); then
  echo "FAIL: comparison of first.lib and second.lib exited non-zero"
  status=1
elif ! echo "$report" | awk -v figure="$expected" '$1 == "tiny_nand2" && $2 == figure && $4 == "cell_fall" { found = 1 } END { exit !found }'; then
  echo "FAIL: tiny_nand2 cell_fall does not differ by $expected ps"
  echo "$report" | grep '^tiny_nand2'
  status=1
else
  echo "PASS: tiny_nand2 cell_fall differs by $expected ps"
fi

# the setup table of the second file is on a finer grid and must interpolate to the same values
if ! echo "$report" | grep -q '^  tiny_dff CLK -> D setup_rising rise_constraint (4 points)$'; then
  echo "FAIL: tiny_dff setup table was not compared by interpolation"
  status=1
elif ! echo "$report" | awk '$1 == "tiny_dff" && $2 == "+0.00" { found = 1 } END { exit !found }'; then
  echo "FAIL: tiny_dff differs after interpolation"
  status=1
else
  echo "PASS: tiny_dff setup table interpolated without difference"
fi

# malformed file
output=$($compare "$here/first.lib" "$here/malformed.lib")
code=$?
if [ "$code" -eq 0 ]; then
  echo "FAIL: malformed.lib was accepted"
  status=1
elif [ -n "$output" ]; then
  echo "FAIL: malformed.lib was rejected but a report was still printed"
  status=1
else
  echo "PASS: malformed.lib rejected with exit code $code"
fi

exit $status
