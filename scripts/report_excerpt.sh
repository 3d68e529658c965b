#!/bin/bash
# Short excerpt of the final timing and routing reports for runs/.
set -euo pipefail
reports=$1
for file in final_figures.txt final_skew.txt final_setup_paths.txt final_hold_paths.txt route_figures.txt; do
    test -s "$reports/$file" || { echo "report_excerpt: no $reports/$file" >&2; exit 1; }
done

echo "Excerpt of the final reports of build/backend, written by scripts/report_excerpt.sh"
echo
echo "== Figures (final stage, extracted parasitics)"
cat "$reports/final_figures.txt"
echo
echo "== Clock skew"
grep -v '^$' "$reports/final_skew.txt" | head -8
for kind in setup hold; do
    echo
    echo "== Worst $kind paths"
    grep -E '^(Startpoint|Endpoint|Corner):|slack \(' "$reports/final_${kind}_paths.txt" | head -16
done
echo
echo "== Detailed route"
grep -E 'drc_violations|antenna' "$reports/route_figures.txt"
