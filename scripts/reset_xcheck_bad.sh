#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
netlist=${1:-build/flow/results/ihp-sg13g2/huallaga_reg/main/6_final.v}
work=build/s1/reset_xcheck_bad
mkdir -p $work

# The ref_ready flip-flop loses its reset, so ref_ready must be unknown in reset.
python3 scripts/reset_xcheck.py --netlist "$netlist" --work $work --cut-reset ref_ready > $work/check.log
result=$?
grep -E '^(broken copy|reset xcheck:)' $work/check.log
if [ $result -eq 0 ] || ! grep -qE '^reset xcheck: FAIL: unknown after reset: (.*, )?ref_ready[ ,]' $work/check.log; then
  echo "reset_xcheck did not reject the netlist whose ref_ready flip-flop has no reset"
  exit 1
fi
