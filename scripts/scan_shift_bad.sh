#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
netlist=${1:-build/flow/results/ihp-sg13g2/huallaga_reg/main/6_final.v}
work=build/s1/scan_shift_bad
mkdir -p $work

# A cut link must stop the trace, and a flip-flop that misses scan_en must
# corrupt the shifted pattern. Both are made in chain 3.
status=0
for fault in link enable; do
  python3 scripts/scan_shift.py --netlist "$netlist" --work $work/$fault --break $fault > $work/$fault.log
  result=$?
  grep -E '^(broken copy|scan shift:)' $work/$fault.log
  if [ $result -eq 0 ] || ! grep -qE '^scan shift: FAIL: chain 3 ' $work/$fault.log; then
    echo "scan_shift did not reject the netlist with a broken $fault in chain 3"
    status=1
  fi
done
exit $status
