#!/bin/bash
# Usage: tools/equiv.sh work=DIR netlist=FILE synth=DIR waves=N threads=N [inc=DIR ..] RTL_FILES..
set -euo pipefail

root=$(pwd)
SYNTH=${SYNTH:-gatesyn}
EQUIV=${EQUIV:-eqcheck}
includes=()
files=()
for word in "$@"; do
    case $word in
        work=*)    work=${word#work=} ;;
        netlist=*) netlist=$(realpath "${word#netlist=}") ;;
        synth=*)   synth=$(realpath "${word#synth=}") ;;
        waves=*)   waves=${word#waves=} ;;
        threads=*) threads=${word#threads=} ;;
        inc=*)     includes+=(-I "$(realpath "${word#inc=}")") ;;
        *)         files+=("$(realpath "$word")") ;;
    esac
done
if [ ${#files[@]} -eq 0 ]; then
    echo "equiv: no RTL files given" >&2
    exit 5
fi

# WORK FOLDER
# eqcheck refuses paths through a symbolic link and inputs in its own folder,
# so it runs in the resolved folder with its inputs one level below.
mkdir -p "$work"
cd "$(realpath "$work")"
rm -rf in report.json eqcheck.log eqcheck.out eqcheck_free.out verdict.txt
mkdir in
cp -r "$synth/stages" in/stages
mapfile -t libraries < "$synth/libraries.txt"
lib_options=()
for library in "${libraries[@]}"; do
    lib_options+=(--lib "$library")
done

# SCAN
# A netlist with scan flops is compared in functional mode. The scan outputs
# come off both designs, because the RTL ties them low until they are stitched.
scan=0
if grep -q -E '\bSDF[HL]x[0-9]_ASAP7' "$netlist"; then
    scan=1
fi
ref_options=()
if [ $scan -eq 1 ]; then
    ref_options+=(--remove-port scan_out)
    python3 "$root/scripts/drop_ports.py" "$netlist" in/net.v --top ipf --port scan_out
else
    cp "$netlist" in/net.v
fi

# REFERENCE
"$SYNTH" ref --top ipf "${lib_options[@]}" -G "NUM_WAVES=$waves" --threads "$threads" \
    "${includes[@]}" "${ref_options[@]}" -o in/ref.v --findings in/ref.found "${files[@]}" 2> ref.log

# JOB
write_job() {
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'ipf'"
    echo "verilog_design2_top: 'ipf'"
    echo "liberty_files: [$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')]"
    echo "ignored_cells: [TAPCELL_ASAP7_75t_L, FILLERxp5_ASAP7_75t_L, FILLER_ASAP7_75t_L, DECAPx1_ASAP7_75t_L, DECAPx2_ASAP7_75t_L, DECAPx4_ASAP7_75t_L, DECAPx6_ASAP7_75t_L, DECAPx10_ASAP7_75t_L]"
    echo "mode: replace"
    echo "golden_x: $1"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    if [ $scan -eq 1 ]; then
        echo "constants: {scan_en: 0}"
    fi
    echo "hints: ['in/stages']"
    echo "threads: $threads"
    echo "budget_wall_s: 3600"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
}

# PROOF
# Only exit 0 is a proof. 1 is a difference, 2 no answer, 3 to 5 a refused input or a failed run.
# The netlist must first match whatever an x of the RTL holds. Only where that
# fails and the reference findings name an x, an undriven net or a full case
# may such an x take any value.
status=0
write_job free > job.yaml
"$EQUIV" --config job.yaml > eqcheck.out 2>&1 || status=$?
if [ $status -eq 1 ] && grep -q -E '^(x|undriven|full_case|parallel_case) ' in/ref.found; then
    grep -E '^(x|z|undriven|full_case|parallel_case) ' in/ref.found
    mv eqcheck.out eqcheck_free.out
    status=0
    write_job dont_care > job.yaml
    "$EQUIV" --config job.yaml > eqcheck.out 2>&1 || status=$?
fi
grep 'Verdict:' eqcheck.out | sed 's/^.*\] //' > verdict.txt || echo "Verdict: none printed (exit $status)" > verdict.txt
echo "netlist $netlist" >> verdict.txt
cat verdict.txt
exit $status
