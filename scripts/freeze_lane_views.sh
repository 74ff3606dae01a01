#!/usr/bin/env bash
# Lane timing views that the tops are laid out against, from a build of a
# given commit: flow/LEVEL/views/lane_CORNER.lib for each lane level. The lane
# builds in a worktree of that commit, under BUILD_ROOT, and each view loses
# its first line (the writer's stamp) for a header that names its source.
#   scripts/freeze_lane_views.sh COMMIT BUILD_ROOT
set -euo pipefail
cd "$(dirname "$0")/.."
commit=$1
build_root=$(realpath -m "$2")
levels="lane lane_fast lane_b0"
work=$build_root/worktree
rm -rf "$work"
git worktree add -q --detach "$work" "$commit"
trap 'git worktree remove --force "$work"' EXIT
make -C "$work" -j3 THREADS=4 BUILD_ROOT="$build_root" $(for level in $levels; do echo "$level-views"; done)
for level in $levels; do
  mkdir -p flow/$level/views
  for corner in ss tt ff; do
    out=flow/$level/views/lane_$corner.lib
    {
      echo "/* Timing view of the lane as $level lays it out at commit $(git rev-parse --short=7 "$commit"),"
      echo "   corner $corner, which the tops are laid out against: written by"
      echo "   scripts/freeze_lane_views.sh from make $level-views. */"
      tail -n +2 "$build_root/$level/views/lane_$corner.lib"
    } > "$out"
  done
done
