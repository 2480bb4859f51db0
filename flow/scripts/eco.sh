#!/usr/bin/env bash
# rounds of repair on the routed database, each against a fresh extraction,
# since a repaired net's new wires are only seen once they are extracted;
# the last two rounds also buffer the load pins that repair_design left over the slew limit
set -euo pipefail

build=${BUILD_DIR:-build/delavan}
rounds=4
slew_rounds=2
input=$build/5_3_skew.odb
rm -f $build/5_4_eco_round*.odb $build/5_4_eco_round*.spef
for round in $(seq 1 $((rounds + slew_rounds))); do
  slew_buffers=0
  if [ $round -gt $rounds ]; then
    slew_buffers=1
  fi
  echo "== eco round $round (slew buffers $slew_buffers)"
  EXTRACT_ODB=$input EXTRACT_SPEF=$build/5_4_eco_round$round.spef \
    openroad -no_init -exit flow/scripts/extract.tcl
  ECO_INPUT=$input ECO_SPEF=$build/5_4_eco_round$round.spef ECO_OUTPUT=$build/5_4_eco_round$round.odb \
    ECO_SLEW_BUFFERS=$slew_buffers openroad -no_init -exit flow/scripts/eco.tcl
  if [ ! -f $build/5_4_eco_round$round.odb ]; then
    break
  fi
  input=$build/5_4_eco_round$round.odb
done
cp $input $build/5_4_eco.odb
