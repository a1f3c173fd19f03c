#!/usr/bin/env bash
# ======================================================================
# handoff_views_bad.sh  Hand-off check on a folder with a view missing
# ======================================================================
# Removes the update engine's typical timing view from a linked copy of
# a hand-off folder and adds a stray file, then checks the copy against
# its manifest. Both must fail the check.
set -euo pipefail

folder=$(realpath "${1:?usage: handoff_views_bad.sh HANDOFF_FOLDER}")
root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
bad=$root/build/ci/handoff/$(basename "$folder")
rm -rf "$bad"
mkdir -p "$(dirname "$bad")"

# Hard links, so that the copy costs no space; the copy is only read
# and unlinked, never written through.
cp -al "$folder" "$bad"
rm "$bad/sfe_update/sfe_update_typical.lib"
echo stray > "$bad/sfe_top/stray.txt"

status=0
output=$(bash "$root/scripts/handoff_views.sh" --check "$bad") || status=$?
echo "$output"
for name in handoff_present handoff_unlisted; do
  if ! grep -q "^FAIL  $name " <<<"$output"; then
    echo "handoff_views_bad: expected $name to fail"
    exit 1
  fi
done
if [[ $status -eq 0 ]]; then
  echo "handoff_views_bad: the check passed a folder with a view missing"
  exit 1
fi
rm -rf "$bad"
