#!/usr/bin/env bash
# ======================================================================
# ci.sh  Landing checks: lock, model, bench, placement, early sign-off
# ======================================================================
set -uo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

out=build/ci
mkdir -p "$out"
source scripts/steps.sh

# ----------------------------------------------------------------------
# Specification side
# ----------------------------------------------------------------------
step lock signoff lock
step model python3 -m pytest -q model
step cases bash -c 'python3 tests/cases/gen_impulse.py && git diff --exit-code -- tests/cases'

# The four-state run, the bench and its mutants, and the early runs of
# the update engine and the top go beside the slice's placement, which
# sets the time of the whole run. A signoff run passes when its verdict
# is PARTIAL or PASS, which exit 0.
step_background xprop bash scripts/xprop_sim.sh
step_background bench_mutants signoff run signoff/sfe_top.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench -j 6

# ----------------------------------------------------------------------
# Flow through placement of the slice
# ----------------------------------------------------------------------
step synth make -j 3 synth-all
step_background early_update signoff run signoff/sfe_update.toml --early build/sfe_update/1_synth.v -j 4
step_background early_top signoff run signoff/sfe_top.toml --early build/sfe_top/1_synth.v -j 4
step place make sfe_slice-place
step floorplan_targets env LEVEL=sfe_slice ODB=build/sfe_slice/4_place.odb \
  openroad -exit -no_init scripts/check_floorplan.tcl
step_fails floorplan_targets_bad bash scripts/check_floorplan_bad.sh \
  build/sfe_slice/4_place.odb
step vt_share env ODB=build/sfe_slice/4_place.odb \
  openroad -exit -no_init scripts/check_vt_share.tcl
step_fails vt_share_bad bash scripts/check_vt_share_bad.sh build/sfe_slice/4_place.odb
step early_slice signoff run signoff/sfe_slice.toml --early build/sfe_slice/4_place.odb -j 4

# ----------------------------------------------------------------------
# Background steps
# ----------------------------------------------------------------------
step_wait
grep -E '^(PASS|FAIL) |figures:|note: survivor' "$out/bench_mutants.log" | sed 's/^/      /'

finish_steps
