#!/usr/bin/env bash
# Equivalence of a level's netlist to its RTL
set -euo pipefail

netlist=$(realpath "$1")
work=$2
stages=$(realpath "$3")
tools=$(cd "$(dirname "$0")" && pwd)
clocks=${EQUIVALENCE_CLOCKS:-clk_sample}
scan_out=${SCAN_OUT:-scan_out}
scan_enable=${SCAN_ENABLE:-scan_en}

# Work in the real folder, with the inputs one folder below
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cd "$work"
echo "eqcheck: $(basename "$netlist") against the RTL of $DESIGN_NAME in $work"

# Write the reference without the scan outputs
read_flags=()
for folder in ${VERILOG_INCLUDE_DIRS:-}; do
    read_flags+=(-I "$folder")
done
for module in ${SYNTH_BLACKBOXES:-}; do
    read_flags+=(--blackbox "$module")
done
libraries=()
library_flags=()
for lib in $SYNTH_LIB; do
    cp "$(realpath "$lib")" "in/$(basename "$lib")"
    libraries+=("in/$(basename "$lib")")
    library_flags+=(--lib "in/$(basename "$lib")")
done
"${SYNTH_EXE:-gatesyn}" ref --top "$DESIGN_NAME" "${library_flags[@]}" "${read_flags[@]}" \
    --remove-port "$scan_out" --findings in/findings.txt -o in/ref.v $VERILOG_FILES
if grep -Eq '^(x|undriven|full_case|parallel_case)\b' in/findings.txt; then
    echo "eqcheck: the reference has x or undriven values, see in/findings.txt"
fi

# Copy the netlist without the scan outputs, which only the netlist drives
python3 "$tools/cut_port.py" "$netlist" "$scan_out" in/net.v
cp -r "$stages" in/stages

# Prove once for each set of held inputs; only exit 0 passes
# EQUIVALENCE_CONSTANTS lists the sets, as scan_en=0,test_mode=0 and so on.
extra=""
if [ "$(wc -w <<< "$clocks")" -gt 1 ]; then
    extra="control_rule: off"
fi
status=0
number=0
for held in ${EQUIVALENCE_CONSTANTS:-$scan_enable=0}; do
    number=$((number + 1))
    constants=$(sed 's/=/: /g; s/,/, /g' <<< "$held")
    sed -e "s/@TOP@/$DESIGN_NAME/" \
        -e "s/@CLOCKS@/$(sed 's/ /, /g' <<< "$clocks")/" \
        -e "s/@CONSTANTS@/$constants/" \
        -e "s/@WALL@/${EQUIVALENCE_WALL_S:-3600}/" \
        -e "s/@JOB@/$number/g" \
        -e "s|@LIBS@|$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')|" \
        -e "s/@EXTRA@/$extra/" \
        "$tools/job.yaml.in" > "job_$number.yaml"
    echo "eqcheck: job $number holds $held"
    set +e
    "${EQCHECK_EXE:-eqcheck}" --config "job_$number.yaml"
    result=$?
    set -e
    case $result in
        0) echo "eqcheck: job $number PASS, the netlist equals the RTL with $held" ;;
        1) echo "eqcheck: job $number FAIL, not equivalent (see eqcheck_$number.log)" ;;
        2) echo "eqcheck: job $number FAIL, no answer (see eqcheck_$number.log)" ;;
        *) echo "eqcheck: job $number FAIL, the job could not run (exit $result)" ;;
    esac
    if [ "$result" -ne 0 ] && [ "$status" -eq 0 ]; then
        status=$result
    fi
done
exit $status
