#!/bin/sh
# The rebuilt tile's views against their committed copy (views/cgra_tile), which the cluster's stages
# read so that they need not wait for the tile's route: every file must be present in both and equal
# byte for byte. A difference means the committed copy is stale: write it again with make tile-views
# and commit it, and lay out the cluster again.
# Usage: check_tile_views.sh BUILT COMMITTED   (folders; prints 'tile views: PASS' or what differs)
set -u
built=$1
committed=$2
files="cgra_tile.lef cgra_tile_ss.lib cgra_tile_ff.lib cgra_tile_tt.lib"
bad=0
for file in $files; do
  if [ ! -f "$built/$file" ]; then
    echo "tile views: $built/$file is missing"
    bad=1
  elif [ ! -f "$committed/$file" ]; then
    echo "tile views: $committed/$file is missing"
    bad=1
  elif ! cmp -s "$built/$file" "$committed/$file"; then
    echo "tile views: $built/$file differs from $committed/$file"
    bad=1
  fi
done
if [ $bad -ne 0 ]; then
  echo "tile views: FAIL"
  exit 1
fi
echo "tile views: PASS ($files equal in $built and $committed)"
