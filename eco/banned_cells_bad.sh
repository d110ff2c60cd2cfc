#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
netlist=${1:-build/flow/results/ihp-sg13g2/huallaga_reg/main/6_final.v}
kit=${2:-build/kit}
work=$kit/banned_cells_test
mkdir -p $work
status=0

# The signed-off netlist predates the kit update, so it must be rejected.
python3 eco/banned_cells.py "$netlist" --banned $kit/banned_cells.txt > $work/start.log
result=$?
cat $work/start.log
if [ $result -eq 0 ] || ! grep -q '^banned cells: FAIL: ' $work/start.log; then
  echo "banned_cells did not reject $netlist"
  status=1
fi

# A copy with each banned cell swapped for its nearest allowed cell must pass.
python3 - "$netlist" $kit/manifest.json $work/swapped.v <<'PYTHON'
import json, re, sys
text = open(sys.argv[1]).read()
for name, entry in json.load(open(sys.argv[2]))["banned"].items():
    text = re.sub(rf"^(\s*){name}(\s)", rf"\g<1>{entry['nearest_allowed']}\g<2>", text, flags=re.M)
open(sys.argv[3], "w").write(text)
PYTHON
python3 eco/banned_cells.py $work/swapped.v --banned $kit/banned_cells.txt > $work/swapped.log
result=$?
cat $work/swapped.log
if [ $result -ne 0 ] || ! grep -q '^banned cells: PASS: ' $work/swapped.log; then
  echo "banned_cells rejected $work/swapped.v, which holds no banned cell"
  status=1
fi
exit $status
