#!/bin/bash
# Equivalence of a netlist with the RTL

set -u
netlist=$1
folder=$2
top=${EQUIV_TOP:-xcode}
threads=${EQUIV_THREADS:-4}
cpus=${EQUIV_CPUS:-0-$((threads - 1))}
wall=${EQUIV_WALL_S:-1800}
project=$(pwd)

if [ ! -s "$netlist" ]; then
    echo "equiv: no netlist $netlist"
    exit 2
fi

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the real
# folder with its inputs one level down
mkdir -p "$folder/in"
folder=$(realpath "$folder")
rm -rf "$folder/in/"* "$folder/report.json" "$folder/eqcheck.log" "$folder/job.yaml"

# Reference without the scan outputs
ref_options=""
for lib in $EQUIV_LIBS; do
    ref_options="$ref_options --lib $(realpath "$lib")"
done
for parameter in ${EQUIV_PARAMETERS:-}; do
    ref_options="$ref_options -G $parameter"
done
echo "equiv: writing the reference of $top"
if ! taskset -c "$cpus" gatesyn ref --top "$top" $ref_options --remove-port scan_out --threads "$threads" \
        --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" $EQUIV_FILES > "$folder/ref.log" 2>&1; then
    tail -5 "$folder/ref.log"
    echo "equiv: the reference could not be written"
    exit 2
fi
echo "equiv: reference written, $(grep -c . "$folder/in/ref.findings") lines in ref.findings"

# Netlist copy without the scan outputs
echo "equiv: copying $netlist without scan_out"
if ! python3 "$project/tests/checks/netlist_edit.py" "$netlist" "$folder/in/netlist.v" --remove-port scan_out; then
    echo "equiv: the netlist copy could not be written"
    exit 2
fi

# Spare flops of a metal-only change under their registers' names
# Rename them in the copy, since eqcheck takes no list of pairs and finds no partner for a new register under its spare
# name (release 1.5 ended undecided). With free registers a name only guides the search and proves nothing itself
if [ -n "${EQUIV_REGISTER_MAP:-}" ]; then
    if [ ! -s "$EQUIV_REGISTER_MAP" ]; then
        echo "equiv: no register map $EQUIV_REGISTER_MAP"
        exit 2
    fi
    echo "equiv: spare flops paired with RTL registers by $EQUIV_REGISTER_MAP"
    if ! python3 "$project/scripts/eco_registers.py" rename "$folder/in/netlist.v" "$folder/in/netlist.v" \
            --registers "$EQUIV_REGISTER_MAP"; then
        echo "equiv: the spare flops could not be renamed"
        exit 2
    fi
fi

# Inner stages of the synthesis run, which pair the registers that it merged or renamed
hints=""
if [ -n "${EQUIV_STAGES:-}" ]; then
    if [ ! -d "$EQUIV_STAGES" ]; then
        echo "equiv: no synthesis stages in $EQUIV_STAGES"
        exit 2
    fi
    cp -r "$(realpath "$EQUIV_STAGES")" "$folder/in/stages"
    hints="hints: ['in/stages']"
    echo "equiv: hints from the synthesis stages of $EQUIV_STAGES"
fi

# Job: every clock, scan held off, SRAMs compared at their pins
libs=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$folder/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libs%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['core_clk', 'rx_clk', 'tx_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
report_json: report.json
log_file: eqcheck.log
threads: $threads
budget_wall_s: $wall
$hints
EOF

# Proof
echo "equiv: running eqcheck on $threads threads, at most $wall s"
cd "$folder"
start=$(date +%s)
taskset -c "$cpus" eqcheck --config job.yaml > run.log 2>&1
status=$?
echo "equiv: eqcheck exit $status after $(( $(date +%s) - start )) s"
grep -E 'Found difference|diagnosis|Verdict' run.log | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] /equiv: /' | cut -c1-600
case $status in
    0) exit 0 ;;
    1) exit 1 ;;
    *) exit 2 ;;
esac
