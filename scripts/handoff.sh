#!/bin/bash
set -euo pipefail

results=$1
signoff=$2
out=$3
kit=${4:-}
threads=${HANDOFF_THREADS:-2}
design=huallaga_reg
corners="slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C"

mkdir -p "$out"/spef "$out"/lib "$out"/sdc "$out"/logs
export HANDOFF_RESULTS=$results HANDOFF_OUT=$out HANDOFF_KIT=$kit

session() {
  local log=$1
  shift
  env "$@" openroad -exit -no_splash -threads "$threads" -log "$out/logs/$log.log" scripts/handoff.tcl > /dev/null
}

# LAYOUT AND NETLIST
cp "$results"/6_final.gds "$out"/$design.gds
cp "$results"/6_final.v "$out"/$design.v
session abstract HANDOFF_VIEW=abstract

# PARASITICS
# Sign-off's own files are taken when they are there, so that the views match
# what was signed off. Otherwise the layout is extracted the same way.
if [ -f "$signoff"/parasitics/slow_1p08V_125C.spef ]; then
  for entry in $corners; do
    cp "$signoff"/parasitics/${entry#*:}.spef "$out"/spef/${design}_${entry#*:}.spef
  done
  echo "spef: copied from $signoff/parasitics" > "$out"/spef/source.txt
else
  rules=$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  if [ -n "$kit" ]; then
    rules=$kit/rcx/IHP_rcx_patterns.rules
  fi
  session spef HANDOFF_VIEW=spef HANDOFF_RULES="$rules"
  for scale in slow_1p08V_125C:1.12 typ_1p20V_25C:1 fast_1p32V_m40C:0.88; do
    sed "0,/^\*C_UNIT .*/s//*C_UNIT ${scale#*:} PF/" "$out"/$design.raw.spef > "$out"/spef/${design}_${scale%%:*}.spef
  done
  rm "$out"/$design.raw.spef
  echo "spef: extracted with $rules" > "$out"/spef/source.txt
fi

# CONSTRAINTS
# The register that each port budget refers to is chosen at the slow corner.
for mode in func shift; do
  session sdc_$mode HANDOFF_VIEW=sdc HANDOFF_CORNER=slow HANDOFF_MODE=$mode
done

# TIMING MODELS
for entry in $corners; do
  session liberty_${entry%%:*} HANDOFF_VIEW=liberty HANDOFF_CORNER=${entry%%:*} HANDOFF_MODE=func
done
