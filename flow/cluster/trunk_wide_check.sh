#!/bin/sh
# Cluster clock trunk at its drawn width: the project's own check beside sign-off's extraction
#
# The kit's extraction rules hold one width per metal, so the trunk's 0.544 um wires on M6 and M7 are
# extracted at the resistance of a 0.032 um wire, about 17 times too high. This check extracts the final
# database again with M6 and M7 resistance scaled to the trunk's width, takes only the trunk nets'
# parasitics from that extraction into the final SPEF, and reports the clock figures and the worst
# slacks on it. Capacitance stays as the kit's rules give it (a minimum-width wire's), which this check
# does not correct.
# Usage: trunk_wide_check.sh BUILD   (BUILD: the cluster build folder, after cluster-final)
set -eu
build=$1
flow=$(dirname "$0")
out=$build/trunk_check
rules=$FLOW_HOME/platforms/asap7/rcx_patterns.rules
# Minimum width over the trunk rule's width on M6 and M7 (um)
minimum_width=0.032
trunk_width=0.544
threads=${OMP_NUM_THREADS:-4}

rm -rf "$out"
mkdir -p "$out/reports"
ln -s "$(cd "$build/final" && pwd)/cgra_cluster.odb" "$out/cgra_cluster.odb"
factor=$(python3 -c "print($minimum_width / $trunk_width)")
python3 scripts/scale_rules.py "$rules" "$out/wide.rules" --metals 6 7 --factor "$factor"
EXTRACT_DB=$out/cgra_cluster.odb EXTRACT_RULES=$out/wide.rules EXTRACT_SPEF=$out/wide.spef \
  openroad -no_init -no_splash -threads "$threads" -exit flow/common/extract.tcl > "$out/extract.log" 2>&1
nets=$(grep -o '^\*[0-9]* clock_\(trunk\|spine\)[A-Za-z0-9_]*_net$' "$out/wide.spef" | awk '{print $2}')
[ -n "$nets" ] || { echo "trunk check: no trunk nets in $out/wide.spef"; exit 1; }
python3 scripts/splice_spef.py "$build/final/cgra_cluster_slow.spef" "$out/wide.spef" "$out/cgra_cluster.spef" --nets $nets
rm -f "$out/wide.spef"
for corner in slow fast; do
  CLUSTER_BUILD=$build REPORT_STAGE=trunk_check REPORT_CORNER=$corner REPORT_PARASITICS=$out/cgra_cluster.spef \
    openroad -no_init -no_splash -threads "$threads" -exit "$flow/clock_report.tcl" > "$out/clock_$corner.log" 2>&1
done
CLUSTER_BUILD=$build REPORT_SPEF=$out/cgra_cluster.spef REPORT_OUT=$out/reports/slack.txt \
  openroad -no_init -no_splash -threads "$threads" -exit "$flow/trunk_slack.tcl" > "$out/slack.log" 2>&1
cat "$out/reports/slack.txt"
