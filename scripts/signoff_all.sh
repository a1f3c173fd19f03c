#!/usr/bin/env bash
# ======================================================================
# signoff_all.sh  Every level to GDS, sign-off and own scripts
# ======================================================================
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

out=build/signoff_all
mkdir -p "$out"
source scripts/steps.sh

levels=(sfe_slice sfe_update sfe_top)
jobs=${SIGNOFF_JOBS:-7}
top_jobs=${SIGNOFF_TOP_JOBS:-14}

# ----------------------------------------------------------------------
# Layout of every level
# ----------------------------------------------------------------------
# The partitions and their abstracts come first, then the top.
step build_partitions make sfe_slice-final sfe_update-final abstract-all
step build_top make sfe_top-final

# ----------------------------------------------------------------------
# Sign-off of every level, whole
# ----------------------------------------------------------------------
# The partitions run side by side, each on its share of the cores, and
# the top after them: its check 'levels' reads their verdicts on the
# same GDS. Each whole run records its figures in runs/signoff.csv.
for level in sfe_slice sfe_update; do
  step_background "signoff_$level" signoff run "signoff/$level.toml" -j "$jobs" --record
done
step_wait
step signoff_sfe_top signoff run signoff/sfe_top.toml -j "$top_jobs" --record

# ----------------------------------------------------------------------
# Own scripts
# ----------------------------------------------------------------------
step xprop bash scripts/xprop_sim.sh

for level in "${levels[@]}"; do
  step "floorplan_$level" env LEVEL="$level" ODB="build/$level/4_place.odb" \
    openroad -exit -no_init scripts/check_floorplan.tcl
  step "vt_share_$level" env ODB="build/$level/6_final.odb" \
    openroad -exit -no_init scripts/check_vt_share.tcl
  step "utilization_$level" env LEVEL="$level" \
    openroad -exit -no_init scripts/utilization.tcl
done
step_fails floorplan_bad bash scripts/check_floorplan_bad.sh build/sfe_slice/4_place.odb
step_fails vt_share_bad bash scripts/check_vt_share_bad.sh build/sfe_slice/4_place.odb
step utilization_bad bash scripts/utilization_bad.sh build/sfe_update/4_place.odb
step eco_count_bad bash scripts/eco_count_bad.sh build/sfe_update/6_final.odb

# The shift simulation reads each level's routed netlist and chain table.
for level in "${levels[@]}"; do
  mkdir -p "build/scan/$level/reports"
  cp "build/$level/6_final.v" "build/scan/$level/$level.scan.v"
  cp "build/$level/reports/scan_chains.txt" "build/scan/$level/reports/scan_chains.txt"
done
for level in "${levels[@]}"; do
  step "scan_shift_$level" bash scripts/scan_shift_sim.sh "$level"
done
step_fails scan_shift_bad bash scripts/scan_shift_sim_bad.sh sfe_update

# Flat timing and skew read the parasitics of the sign-off runs above.
for mode in func shift; do
  for corner in slow fast; do
    step "flat_${mode}_$corner" env MODE="$mode" CORNER="$corner" \
      sta -no_init -exit scripts/flat_timing.tcl
  done
done
step flat_timing_bad bash scripts/flat_timing_bad.sh
step clock_skew sta -no_init -exit scripts/clock_skew.tcl
step clock_skew_bad bash scripts/clock_skew_bad.sh

# ----------------------------------------------------------------------
# ECO revision
# ----------------------------------------------------------------------
# Built by script on the base's routed databases, with each level's
# count against the base, and signed off apart from the base. The ECO
# top reads its partitions' verdicts from their runs here.
eco_signoff=build/signoff_eco
step build_eco make eco-all
for level in "${levels[@]}"; do
  cat "build/eco/$level/reports/eco_count.txt"
done
step eco_clock_bad make eco-clock-bad
for level in sfe_slice sfe_update; do
  step_background "signoff_eco_$level" signoff run "signoff/${level}_eco.toml" -j "$jobs" \
    --out "$eco_signoff/$level"
done
step_wait
step signoff_eco_sfe_top signoff run signoff/sfe_top_eco.toml -j "$top_jobs" --out "$eco_signoff/sfe_top"

# The four-state run reads the RTL, which the ECO leaves as it is. The
# chains are the base's, so the shift simulation reads the ECO
# netlists with the base's chain tables.
for level in "${levels[@]}"; do
  mkdir -p "build/scan_eco/$level/reports"
  cp "build/eco/$level/6_final.v" "build/scan_eco/$level/$level.scan.v"
  cp "build/$level/reports/scan_chains.txt" "build/scan_eco/$level/reports/scan_chains.txt"
done
for level in "${levels[@]}"; do
  step "scan_shift_eco_$level" env SCAN_DIR=build/scan_eco SCAN_SIM_OUT="build/scan_eco/sim/$level" \
    bash scripts/scan_shift_sim.sh "$level"
done
for mode in func shift; do
  for corner in slow fast; do
    step "flat_eco_${mode}_$corner" env MODE="$mode" CORNER="$corner" BUILD_DIR=build/eco \
      SIGNOFF_DIR="$eco_signoff" SDC_DIR=eco sta -no_init -exit scripts/flat_timing.tcl
  done
done
step clock_skew_eco env BUILD_DIR=build/eco SIGNOFF_DIR="$eco_signoff" SDC_DIR=eco \
  sta -no_init -exit scripts/clock_skew.tcl

# ----------------------------------------------------------------------
# Hand-off views of both revisions
# ----------------------------------------------------------------------
step handoff make handoff
step handoff_views_bad bash scripts/handoff_views_bad.sh build/handoff/base

finish_steps
