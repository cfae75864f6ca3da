#!/usr/bin/env bash
set -euo pipefail

work=$1
netlist=$2
stages=$3
shift 3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with every input one level below.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log"
mkdir "$work/in"

# LIBRARIES
# The pads are read as their logic. As pad cells they would be boxes whose
# outputs are free, and scan_en held at 0 on the port would stop at its pad.
grep -v -E '^\s*(pad_cell|is_pad)\s*:\s*true\s*;' \
  "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib" > "$work/in/io_logic.lib"
libraries=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib" "$work/in/io_logic.lib")
for macro in $MACROS; do
  libraries+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done

# REFERENCE
reference_options=(--top "$EQUIV_TOP" --threads "$THREADS" --findings "$work/in/reference.findings")
for parameter in $EQUIV_PARAMETERS; do
  reference_options+=(-G "$parameter")
done
for library in "${libraries[@]}"; do
  reference_options+=(--lib "$library")
done
$SYNTH ref "${reference_options[@]}" -o "$work/in/reference.v" "$@" > "$work/reference.log" 2>&1 \
  || { tail -20 "$work/reference.log"; exit 1; }

# An x of the RTL, such as a read past the end of a queue, may take any value.
golden_x=free
if grep -q -E '^(x|z|undriven|full_case|parallel_case) ' "$work/in/reference.findings"; then
  golden_x=dont_care
fi

# CANDIDATE
cp "$netlist" "$work/in/netlist.v"
cp -r "$stages" "$work/in/stages"

# JOB
quoted() {
  local items=()
  for item in "$@"; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}
held=()
for pair in $EQUIV_HELD; do
  held+=("${pair%%=*}: ${pair#*=}")
done
liberty=()
for library in "${libraries[@]}"; do
  liberty+=("${library#"$work/"}")
done

# Several clocks need control_rule off, which leaves glitches and crossings
# unchecked.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: $(quoted "${liberty[@]}")
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $(quoted $EQUIV_CLOCKS)
constants: {$(IFS=,; echo "${held[*]}")}
control_rule: off
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQUIV_BUDGET_S
report_json: report.json
log_file: eqcheck.log
EOF

# PROOF
cd "$work"
status=0
$EQUIV_RUN job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict:' eqcheck.out || tail -20 eqcheck.out
exit $status
