#!/usr/bin/env bash
# ======================================================================
# signoff_all.sh  Every level to GDS, sign-off and own scripts
# ======================================================================
# Both revisions: the base is built and signed off, then the ECO is made
# on the base's routed databases and signed off too. Each step starts as
# soon as what it reads has ended (task in scripts/steps.sh), so that
# the longest chain sets the run's length: slice, top, ECO top, the ECO
# top's sign-off and its flat timing. build/signoff_all/schedule.txt
# gives each step's start and end.
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

out=build/signoff_all
mkdir -p "$out"
rm -f "$out"/*.status "$out/schedule.txt"
source scripts/steps.sh

levels=(sfe_slice sfe_update sfe_top)
partitions=(sfe_slice sfe_update)

# Shares of the 15 cores. A flow stage takes 4 threads and a detailed
# route 8. A sign-off run's length follows its job count, since its DRC
# windows and its bench and mutant runs share the jobs: the slice's DRC
# took 80 minutes at 3 jobs beside its other checks, and 700 s alone at
# 8. The base slice's run gates the top's and takes 6 jobs beside the
# top's build; the ECO slice's, needed only by the ECO flats, 3. The
# two tops' runs take 8 and 10 beside the ECO top's build and the own
# scripts.
update_jobs=${SIGNOFF_UPDATE_JOBS:-3}
slice_jobs=${SIGNOFF_SLICE_JOBS:-6}
eco_slice_jobs=${SIGNOFF_ECO_SLICE_JOBS:-3}
top_jobs=${SIGNOFF_TOP_JOBS:-8}
eco_top_jobs=${SIGNOFF_ECO_TOP_JOBS:-10}
eco_signoff=build/signoff_eco

# Two makes never walk the same stamps at once: each partition has a
# make of its own up to its views, the ECO copy of a partition walks
# only build/eco/PARTITION, the top's make starts when both partitions'
# have ended, and the ECO top's when the ECO copies have.

# ----------------------------------------------------------------------
# Base partitions, their sign-off and their ECO copies
# ----------------------------------------------------------------------
declare -A jobs=([sfe_slice]=$slice_jobs [sfe_update]=$update_jobs)
declare -A eco_jobs=([sfe_slice]=$eco_slice_jobs [sfe_update]=$update_jobs)
for level in "${partitions[@]}"; do
  task "build_$level" "" make "$level-final" "$level-abstract"
  task "signoff_$level" "build_$level" \
    signoff run "signoff/$level.toml" -j "${jobs[$level]}" --record
  # The ECO reads the base's routed database as it stands.
  task "build_eco_$level" "build_$level" make "eco-$level"
  # The ECO top's check 'levels' reads the base partitions' runs, which
  # holds only while the ECO partitions' layouts are the base's, byte
  # for byte (signoff/sfe_top_eco.toml).
  task "eco_gds_same_$level" "build_eco_$level" \
    cmp "build/$level/6_final.gds" "build/eco/$level/6_final.gds"
  # After the base's run, which gates the top's, to leave it the cores.
  task "signoff_eco_$level" "build_eco_$level ~signoff_$level" \
    signoff run "signoff/${level}_eco.toml" -j "${eco_jobs[$level]}" --out "$eco_signoff/$level" --record
done

# ----------------------------------------------------------------------
# Top and ECO top
# ----------------------------------------------------------------------
# The top's check 'levels' reads the partitions' verdicts on the same
# GDS, and the ECO top's the base partitions' (above).
task build_top "build_sfe_slice build_sfe_update" make sfe_top-final
# The ECO top's count runs as a task of its own, so that a miss there
# still leaves the revision's sign-off and own checks to run.
task build_eco_top "build_top build_eco_sfe_slice build_eco_sfe_update" make eco-sfe_top-layout
task eco_count_top "build_eco_top" make eco-sfe_top
task signoff_sfe_top "build_top ~signoff_sfe_slice ~signoff_sfe_update" \
  signoff run signoff/sfe_top.toml -j "$top_jobs" --record
task signoff_eco_sfe_top "build_eco_top ~signoff_sfe_slice ~signoff_sfe_update eco_gds_same_sfe_slice eco_gds_same_sfe_update" \
  signoff run signoff/sfe_top_eco.toml -j "$eco_top_jobs" --out "$eco_signoff/sfe_top" --record

# ----------------------------------------------------------------------
# Own scripts of the base, one after another once the top is built
# ----------------------------------------------------------------------
# Each waits for the one before it to end, passed or not, so that they
# take one or two cores beside the sign-off runs.
prev=build_top
chain() {
  local name=$1
  shift
  task "$name" "build_top ~$prev" "$@"
  prev=$name
}
chain_fails() {
  local name=$1
  shift
  task_fails "$name" "build_top ~$prev" "$@"
  prev=$name
}

chain xprop bash scripts/xprop_sim.sh
for level in "${levels[@]}"; do
  chain "floorplan_$level" env LEVEL="$level" ODB="build/$level/4_place.odb" \
    openroad -exit -no_init scripts/check_floorplan.tcl
  chain "vt_share_$level" env ODB="build/$level/6_final.odb" \
    openroad -exit -no_init scripts/check_vt_share.tcl
  chain "utilization_$level" env LEVEL="$level" \
    openroad -exit -no_init scripts/utilization.tcl
done
chain_fails floorplan_bad bash scripts/check_floorplan_bad.sh build/sfe_slice/4_place.odb
chain_fails vt_share_bad bash scripts/check_vt_share_bad.sh build/sfe_slice/4_place.odb
chain utilization_bad bash scripts/utilization_bad.sh build/sfe_update/4_place.odb
chain eco_count_bad bash scripts/eco_count_bad.sh build/sfe_update/6_final.odb
chain eco_clock_bad make eco-clock-bad

# The shift simulation reads each level's routed netlist and chain table.
scan_inputs() {
  local dir=$1 level
  for level in "${levels[@]}"; do
    mkdir -p "$dir/$level/reports"
    cp "build/${2:-}$level/6_final.v" "$dir/$level/$level.scan.v"
    cp "build/$level/reports/scan_chains.txt" "$dir/$level/reports/scan_chains.txt"
  done
}
chain scan_inputs scan_inputs build/scan
for level in "${levels[@]}"; do
  chain "scan_shift_$level" bash scripts/scan_shift_sim.sh "$level"
done
chain_fails scan_shift_bad bash scripts/scan_shift_sim_bad.sh sfe_update

# The ECO revision's chains are the base's, so the shift simulation
# reads the ECO netlists with the base's chain tables.
task scan_inputs_eco "build_eco_top ~scan_shift_bad" scan_inputs build/scan_eco eco/
prev=scan_inputs_eco
for level in "${levels[@]}"; do
  task "scan_shift_eco_$level" "scan_inputs_eco ~$prev" env SCAN_DIR=build/scan_eco \
    SCAN_SIM_OUT="build/scan_eco/sim/$level" bash scripts/scan_shift_sim.sh "$level"
  prev=scan_shift_eco_$level
done

# ----------------------------------------------------------------------
# Flat timing and skew across the hierarchy, both revisions
# ----------------------------------------------------------------------
# They read the parasitics of the sign-off runs, four corners and modes
# side by side. The four-state run reads the RTL, which the ECO leaves
# as it is.
base_runs="signoff_sfe_top signoff_sfe_slice signoff_sfe_update"
eco_runs="signoff_eco_sfe_top signoff_eco_sfe_slice signoff_eco_sfe_update"
for mode in func shift; do
  for corner in slow fast; do
    task "flat_${mode}_$corner" "$base_runs" env MODE="$mode" CORNER="$corner" \
      sta -no_init -exit scripts/flat_timing.tcl
    task "flat_eco_${mode}_$corner" "$eco_runs" env MODE="$mode" CORNER="$corner" \
      BUILD_DIR=build/eco SIGNOFF_DIR="$eco_signoff" SDC_DIR=eco sta -no_init -exit scripts/flat_timing.tcl
  done
done
task clock_skew "$base_runs" sta -no_init -exit scripts/clock_skew.tcl
task clock_skew_eco "$eco_runs" env BUILD_DIR=build/eco SIGNOFF_DIR="$eco_signoff" SDC_DIR=eco \
  sta -no_init -exit scripts/clock_skew.tcl
task flat_timing_bad "~flat_func_slow ~flat_func_fast ~flat_shift_slow ~flat_shift_fast" \
  bash scripts/flat_timing_bad.sh
task clock_skew_bad "~clock_skew" bash scripts/clock_skew_bad.sh

# ----------------------------------------------------------------------
# Hand-off views of both revisions, and the per-level counts
# ----------------------------------------------------------------------
# They wait for the top's sign-off, to leave the cores to the two
# tops' sign-off runs while both go on.
task handoff "build_eco_top ~signoff_sfe_top" make -j 2 handoff
task handoff_views_bad "handoff" bash scripts/handoff_views_bad.sh build/handoff/base

task_wait
for level in "${levels[@]}"; do
  cat "build/eco/$level/reports/eco_count.txt"
done
finish_steps
