#!/usr/bin/env bash
set -euo pipefail

start=build/delavan_1_0_1/6_final.odb
build=build/delavan
work=$build/feco
mkdir -p $work
rm -f $work/*.odb $work/*.spef
FECO_INPUT=$start FECO_OUTPUT=$work/edit.odb openroad -no_init -exit eco/functional/eco.tcl

# repair rounds of the closure, only where the extraction calls for them
input=$work/edit.odb
for round in 1 2 3; do
  EXTRACT_ODB=$input EXTRACT_SPEF=$work/round$round.spef openroad -no_init -exit flow/scripts/extract.tcl
  ECO_INPUT=$input ECO_SPEF=$work/round$round.spef ECO_OUTPUT=$work/round$round.odb ECO_SLEW_BUFFERS=0 \
    openroad -no_init -exit flow/scripts/eco.tcl
  if [ ! -f $work/round$round.odb ]; then
    break
  fi
  input=$work/round$round.odb
done
cp $input $build/5_5_feco.odb

# figures before and after, each database and mode in a session of its own
EXTRACT_ODB=$build/5_5_feco.odb EXTRACT_SPEF=$work/after.spef openroad -no_init -exit flow/scripts/extract.tcl
for mode in func shift; do
  REPORT_SETUP=eco/functional/setup.tcl REPORT_LABEL=before REPORT_MODE=$mode REPORT_ODB=$start \
    REPORT_SPEF=build/delavan_1_0_1/6_final.spef openroad -no_init -exit eco/stepping_b/report.tcl
  REPORT_SETUP=eco/functional/setup.tcl REPORT_LABEL=after REPORT_MODE=$mode REPORT_ODB=$build/5_5_feco.odb \
    REPORT_SPEF=$work/after.spef openroad -no_init -exit eco/stepping_b/report.tcl
done
REPORT_SETUP=eco/functional/setup.tcl openroad -no_init -exit eco/stepping_b/summary.tcl
