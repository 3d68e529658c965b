#!/bin/bash
# Usage: tools/synth.sh out=DIR waves=N threads=N [inc=DIR ..] [func_sdc=FILE] [sdc=FILE ..] RTL_FILES..
set -uo pipefail

SYNTH=${SYNTH:-gatesyn}
out=build/synth
for word in "$@"; do
    case $word in
        out=*) out=${word#out=} ;;
    esac
done
mkdir -p "$out"

# The run record makes an SDC command that fails, or any other input that
# was refused, end the run with a non-zero exit. Without it such a command is
# only a warning (SDC-002) and the netlist is built without it.
status=0
"$SYNTH" --run-record "$out/run.json" "$(dirname "$0")/synth.tcl" "$@" > "$out/synth.log" 2>&1 || status=$?
if [ $status -ne 0 ]; then
    grep -E '^(ERROR|Warning)' "$out/synth.log" | head -20
    echo "synthesis ended with exit $status, log in $out/synth.log" >&2
    rm -f "$out/ipf.v"
    exit $status
fi
grep -E '^Warning|FLOW-04[0-2]|PROOF-001' "$out/synth.log"
exit 0
