#!/usr/bin/env bash
set -euo pipefail

work=$1
golden_rtl=$2
candidate_rtl=$3
tools=$(dirname "$0")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/golden" "$work/candidate" "$work/golden_rtl" "$work/candidate_rtl" "$work/gates" "$work/synth.tcl"

sources() {
  echo "$1/$EQUIV_TOP.sv" $(ls "$1"/*_pkg.sv) $(ls "$1"/*.sv | grep -v -e '_pkg.sv$' -e "/$EQUIV_TOP.sv$")
}

# Only exit 0 passes. Exit 2 is no answer, reported with its reason.
verdict() {
  local job=$1 status=$2
  if [ ! -s "$work/$job/eqcheck.out" ]; then
    echo "$job: not run (exit $status), see $work/$job"
  else
    case $status in
      0) echo "$job: equivalent" ;;
      1) echo "$job: not equivalent" ;;
      2) echo "$job: undecided, $(sed -n -E 's/.*Verdict: INCONCLUSIVE \(exit 2\): //p' "$work/$job/eqcheck.out" | head -1)" ;;
      *) echo "$job: not run (exit $status), see $work/$job/eqcheck.out" ;;
    esac
  fi
  if [ "$status" -ne 0 ]; then
    exit "$status"
  fi
}

# SYNTHESIS
# Both copies are built alike, without timing. Registers keep their source
# names and polarity, and the candidate's take the golden's names where a
# wire copies a register. Arrays become registers, never memories, and reads
# past their ends get values by rule, so that both copies read alike there.
cat > "$work/synth.tcl" <<'EOF'
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(PROOF_OUT)
file mkdir $out
set_thread_count $::env(THREADS)

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

set_dont_use {
  sg13g2_IOPad*
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_sdf* sg13g2_dfrbp_2
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dlygate4sd* sg13g2_antennanp
  sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_design_rules -same_polarity
if {[info exists ::env(PROOF_LIKE)]} {
  set_register_policy keep -like $::env(PROOF_LIKE)
} else {
  set_register_policy keep
}
set_keep_registers
set_flatten_separator /

set parameters {}
foreach parameter $::env(EQUIV_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $::env(EQUIV_TOP) -arrays registers -undefined fixed {*}$parameters {*}$::env(PROOF_SOURCES)
link_design
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

synthesize -effort low -stages $out/stages
report_results
write_netlist $out/netlist.v
EOF

synthesize() {
  local copy=$1 rtl=$2
  PROOF_OUT=$work/$copy PROOF_SOURCES="$(sources "$rtl")" $SYNTH "$work/synth.tcl" > "$work/$copy.log" 2>&1 \
    || { tail -20 "$work/$copy.log"; exit 1; }
  grep -E '^(cells|registers) ' "$work/$copy.log" | sed "s/^/$copy /"
}

synthesize golden "$golden_rtl"
PROOF_LIKE=$work/golden/netlist.v synthesize candidate "$candidate_rtl"

# EACH NETLIST AGAINST ITS RTL
# As the release equivalence, with registers free.
status=0
bash "$tools/equiv.sh" "$work/golden_rtl" "$work/golden/netlist.v" "$work/golden/stages" $(sources "$golden_rtl") \
  || status=$?
verdict golden_rtl $status
status=0
bash "$tools/equiv.sh" "$work/candidate_rtl" "$work/candidate/netlist.v" "$work/candidate/stages" $(sources "$candidate_rtl") \
  || status=$?
verdict candidate_rtl $status

# REGISTER BY REGISTER
# The job runs in the real folder and its inputs lie one level below, as
# equiv.sh does.
mkdir -p "$work/gates/in"
grep -v -E '^\s*(pad_cell|is_pad)\s*:\s*true\s*;' \
  "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib" > "$work/gates/in/io_logic.lib"
liberty="'$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib','in/io_logic.lib'"
for macro in $MACROS; do
  liberty+=",'$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib'"
done
cp "$work/candidate/netlist.v" "$work/gates/in/candidate.v"
cp -r "$work/candidate/stages" "$work/gates/in/stages"

# Synthesis ends each register's name with the kind of its cell, and a gated
# register has lost its enable, so the golden's registers take the
# candidate's endings and pair by their source names.
awk '
  FNR == NR {
    if (match($2, /\$_[A-Z]+_[A-Z0-9]*_$/)) kind[substr($2, 1, RSTART - 1)] = substr($2, RSTART)
    next
  }
  match($2, /\$_[A-Z]+_[A-Z0-9]*_$/) {
    name = substr($2, 1, RSTART - 1)
    if ((name in kind) && kind[name] != substr($2, RSTART)) {
      sub(/\$_[A-Z]+_[A-Z0-9]*_ /, kind[name] " ")
      renamed++
    }
  }
  { print }
  END { print "registers of another cell kind: " renamed + 0 > "/dev/stderr" }
' "$work/candidate/netlist.v" "$work/golden/netlist.v" > "$work/gates/in/golden.v"

# Every register must find its namesake.
registers() {
  awk 'match($2, /\$_[A-Z]+_[A-Z0-9]*_$/) { print $2 }' "$1" | sort
}
comm -3 <(registers "$work/gates/in/golden.v") <(registers "$work/gates/in/candidate.v") > "$work/gates/unpaired.txt"
if [ -s "$work/gates/unpaired.txt" ]; then
  echo "gates: not run, $(wc -l < "$work/gates/unpaired.txt") registers have no namesake, listed in $work/gates/unpaired.txt"
  exit 3
fi

held=()
for pair in $EQUIV_HELD; do
  held+=("${pair%%=*}: ${pair#*=}")
done
clocks=()
for clock in $EQUIV_CLOCKS; do
  clocks+=("'$clock'")
done

# A gate on a clock that comes through a clock multiplexer can stand for an
# enable only with the control rule off, which leaves glitches unchecked.
# The checker compares a register's data also while its clear is asserted,
# where a bank whose gate opens in reset takes new data that the clear
# overrides. The job therefore holds test_mode at 1 and rst_n at 1, so that
# every reset follows rst_n through its bypass and stays released, and each
# clock comes through its test mux from clk. The enables are the same logic
# in both modes. The reset terms are left to gate-level simulation from
# random starts.
#
# With GATE_PROOF_RESET_TERMS=1 the job covers the reset terms as well:
# rst_n is free, the registers are free and compared from the first frame
# (mode strict), and clears act at the clock edge as synchronous resets, so
# that a bank whose gate opens in reset must be cleared on the same edges as
# release 2.0's. The checker allows that only with free registers.
if [ "${GATE_PROOF_RESET_TERMS:-0}" = 1 ]; then
  claim="registers: free
mode: strict
clears: at_edge"
  constants="$(IFS=,; echo "${held[*]}"), test_mode: 1"
else
  claim="registers: paired"
  constants="$(IFS=,; echo "${held[*]}"), test_mode: 1, rst_n: 1"
fi
cat > "$work/gates/job.yaml" <<EOF
input_paths:
  - ['in/golden.v']
  - ['in/candidate.v']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [$liberty]
$claim
clock_gates: as_enables
clock: [$(IFS=,; echo "${clocks[*]}")]
constants: {$constants}
control_rule: off
hints: ['in/stages']
threads: $THREADS
budget_wall_s: $EQUIV_BUDGET_S
max_reported_differences: 64
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work/gates"
status=0
$EQUIV_RUN job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict:' eqcheck.out || tail -20 eqcheck.out

if [ $status -eq 1 ]; then
  python3 - report.json > differences.txt <<'EOF'
import json, re, sys
report = json.load(open(sys.argv[1]))
for difference in report["comparison"]["differences"]:
    print(re.sub(r"(\$_[A-Z]+_[A-Z0-9]*_)?(:\w+)?$", "", difference["golden"]))
EOF
  echo "differing points: $(wc -l < differences.txt), listed in $work/gates/differences.txt"
fi
verdict gates $status
