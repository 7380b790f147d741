#!/usr/bin/env bash
# Routed netlist against the RTL with eqcheck; only its exit code 0 passes
set -euo pipefail

: "${EQUIV_DB:?}" "${EQUIV_WORK:?}" "${PLATFORM_DIR:?}" "${SYNTH_DIR:?}" "${RTL_FILES:?}"
top=${EQUIV_TOP:-neston_iqc}
clocks=${EQUIV_CLOCKS:-core_clk reg_clk}
threads=${NUM_CORES:-8}
wall=${EQUIV_WALL_S:-1800}

# eqcheck refuses paths through a link and inputs in its own folder, so it
# runs in the real folder with its inputs one level down.
work=$(realpath -m "$EQUIV_WORK")
rm -rf "$work"
mkdir -p "$work/in"
lib_dir=$(realpath "$PLATFORM_DIR/lib/NLDM")
stages=$(realpath "$SYNTH_DIR/stages")
test -d "$stages" || { echo "eqcheck.sh: no synthesis stages in $SYNTH_DIR"; exit 1; }

# Netlists
EQUIV_NETLIST=${EQUIV_NETLIST:-$work/in/routed.v} EQUIV_COPY=$work/in/netlist.v \
  ${LAYOUT_EXE:-laypnr} -exit -no_init -threads "$threads" tools/eqcheck.tcl > "$work/netlist.log" 2>&1 \
  || { tail -20 "$work/netlist.log"; exit 1; }

# Libraries: every cell family at SS, and the register files
libraries=()
for vt in LVT SLVT; do
  for family in AO INVBUF OA SEQ SIMPLE; do
    libraries+=("$(ls "$lib_dir"/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*)")
  done
done
libraries+=("$lib_dir/fakeregfile_32x46.lib" "$lib_dir/fakeregfile_64x64.lib")

# Reference
lib_flags=()
for library in "${libraries[@]}"; do
  lib_flags+=(--lib "$library")
done
${GATESYN:-gatesyn} ref --top "$top" "${lib_flags[@]}" -G "EST_LANES=${EST_LANES:-8}" --remove-port scan_out \
  --findings "$work/in/reference.findings" -o "$work/in/reference.v" $RTL_FILES > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; exit 1; }

# Job
# The RTL leaves some case defaults as x (findings 'x'), so an x of the
# reference may take any value. Two asynchronous clocks need control_rule off.
quoted() {
  local list=() word
  for word in "$@"; do
    list+=("'$word'")
  done
  local IFS=,
  echo "[${list[*]}]"
}
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: $(quoted "${libraries[@]}")
mode: replace
golden_x: dont_care
coarse_cells: true
clock: $(quoted $clocks)
control_rule: off
constants: {scan_en: 0}
hints: ['$stages']
budget_wall_s: $wall
threads: $threads
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
status=0
${EQCHECK:-eqcheck} --config job.yaml > run.log 2>&1 || status=$?
grep -h "Verdict" run.log || true
if [ "$status" -ne 0 ]; then
  grep -h "diagnosis" run.log | tail -5 || true
  echo "eqcheck.sh: exit $status, see $work/run.log and $work/report.json"
fi
exit "$status"
