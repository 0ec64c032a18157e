#!/usr/bin/env bash
# Self-contained SDC of one level for each mode and corner, each checked by a fresh read-back
#
# Usage: sdc.sh LEVEL OUT "OPENROAD"
#   LEVEL: tile or cluster; OUT: the folder for LEVEL's SDC files and their reports.
#   Environment: HANDOFF_DB, HANDOFF_PARASITICS_SLOW and HANDOFF_PARASITICS_FAST (a SPEF each, or
#   "placement" for a stand-in), and the level's TILE_BUILD or CLUSTER_BUILD and CLUSTER_TIMING_VIEWS.
# Each SDC is written in one session (sdc_write.tcl) and read back in another (sdc_check.tcl); the
# figures of both must agree within 0.1 ps (compare_figures.py), or the script fails.
set -euo pipefail

level=$1
out=$2
openroad_command=$3
flow=$(dirname "$0")
cell=$(case $level in tile) echo cgra_tile ;; cluster) echo cgra_cluster ;; *) echo "sdc: no level $level" >&2; exit 1 ;; esac)
modes="func shift"
corners="slow fast"

mkdir -p "$out/logs"
export HANDOFF_LEVEL=$level
# The sequential Liberty as sign-off reads it, clock gates passing the clock in the shift mode (session.tcl)
export HANDOFF_ICG_LIBERTY=$out/liberty
for mode in $modes; do
    for corner in $corners; do
        suffix=$(case $corner in slow) echo ss ;; fast) echo ff ;; esac)
        parasitics_variable=HANDOFF_PARASITICS_$(echo "$corner" | tr a-z A-Z)
        stem=$out/$cell.$mode.$suffix
        log=$out/logs/$cell.$mode.$suffix
        export HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_PARASITICS=${!parasitics_variable}
        echo "sdc: $cell $mode at $corner ($HANDOFF_PARASITICS)"
        HANDOFF_SDC=constraints/$cell.$mode.sdc HANDOFF_OUT=$stem.sdc \
            $openroad_command "$flow/sdc_write.tcl" > "$log.write.log" 2>&1 \
            || { tail -n 20 "$log.write.log"; echo "sdc: writing $stem.sdc failed, see $log.write.log"; exit 1; }
        HANDOFF_CHECK_SDC=$stem.sdc HANDOFF_FIGURES=$stem.handoff.txt \
            $openroad_command "$flow/sdc_check.tcl" > "$log.check.log" 2>&1 \
            || { tail -n 20 "$log.check.log"; echo "sdc: reading $stem.sdc back failed, see $log.check.log"; exit 1; }
        python3 "$flow/compare_figures.py" "$stem.original.txt" "$stem.handoff.txt" | tee "$stem.compare.txt"
        grep -q '^compare: PASS' "$stem.compare.txt"
    done
done
echo "sdc: $cell: every SDC reads back with the original constraints' figures"
