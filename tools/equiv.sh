#!/usr/bin/env bash
set -euo pipefail

: "${EQUIV_DIR:?}" "${EQUIV_TOP:?}" "${EQUIV_NETLIST:?}" "${EQUIV_STAGES:?}" "${EQUIV_RTL:?}" "${EQUIV_MACROS:?}"
: "${EQUIV_CLOCKS:?}" "${EQUIV_PARAMETERS:=}" "${EQUIV_DROPPED_PORTS:=}" "${EQUIV_HELD:=}"
EQUIV_EXE=${EQUIV_EXE:-eqcheck}
SYNTH_EXE=${SYNTH_EXE:-gatesyn}
EQUIV_THREADS=${EQUIV_THREADS:-4}
EQUIV_WALL_SECONDS=${EQUIV_WALL_SECONDS:-1800}
LIBRARY_DIR=$FLOW_HOME/platforms/asap7/lib/NLDM

# WORKING FOLDER
# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real folder with every input one level below.
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in/lib"
cp "$EQUIV_NETLIST" "$work/in/netlist.v"
cp -r "$(realpath "$EQUIV_STAGES")" "$work/in/stages"

# LIBRARIES
# Slow corner of every flavour, as synthesis read them.
libraries=()
for flavour in RVT LVT SLVT; do
    for group in INVBUF SIMPLE AO OA SEQ; do
        for library in "$LIBRARY_DIR"/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib*; do
            name=$(basename "$library" .gz)
            case $library in
                *.gz) gunzip -c "$library" > "$work/in/lib/$name" ;;
                *) cp "$library" "$work/in/lib/$name" ;;
            esac
            libraries+=("in/lib/$name")
        done
    done
done
library_list=$(printf "'%s', " "${libraries[@]}")

# REFERENCE
options=()
for library in "${libraries[@]}"; do
    options+=(--lib "$library")
done
for parameter in $EQUIV_PARAMETERS; do
    options+=(-G "$parameter")
done
for model in $EQUIV_MACROS; do
    options+=(--blackbox "$(basename "$model" .sv)")
done
for port in $EQUIV_DROPPED_PORTS; do
    options+=(--remove-port "$port")
done
cd "$work"
"$SYNTH_EXE" ref --top "$EQUIV_TOP" "${options[@]}" \
    --findings in/reference.findings --threads "$EQUIV_THREADS" \
    -o in/reference.v $EQUIV_RTL $EQUIV_MACROS > reference.log 2>&1 \
    || { tail -20 reference.log; exit 1; }

# HINTS
# The stages name the memories as library cells, which the checker finds in no
# library it is given, so each copy gets the memories' box modules appended.
for stage in in/stages/*.v; do
    cat in/reference.v.boxes >> "$stage"
done

# JOB
clocks=$(printf "'%s', " $EQUIV_CLOCKS)
cat > job.yaml <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clocks%, }]
control_rule: off
constants: {${EQUIV_HELD}}
hints: ['in/stages']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_SECONDS
report_json: report.json
log_file: equiv.log
EOF

# CHECK
# Only a proof passes. A difference (1), no answer within the budget (2) or a
# refused input fails the job, and so does a checker that outlives its budget.
set +e
timeout $((EQUIV_WALL_SECONDS + 300)) "$EQUIV_EXE" --config job.yaml > run.log 2>&1
status=$?
set -e
grep -m 1 "Verdict" equiv.log || tail -n 5 run.log
if [ $status -ne 0 ]; then
    echo "EQUIVALENCE FAIL: the checker ended with $status after $SECONDS s (see $work/run.log)"
    exit 1
fi
echo "EQUIVALENCE PASS after $SECONDS s"
