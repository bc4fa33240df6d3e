#!/usr/bin/env bash
# Equivalence checker on one mutant of the top
set -uo pipefail

# Arguments: the work folder and the patch. EQCHECK, GATESYN and LIBRARIES come from the make include.
work=$1
patch=$2
budget=${MUTANT_CHECKER_BUDGET:-600}
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")

# Patch a copy of the RTL
cp -r rtl "$work/rtl"
if ! patch -s -p1 -d "$work" < "$patch"; then
  echo "checker: $patch does not apply"
  exit 4
fi

# Write the references of the RTL and of the mutant
lib_options=""
for library in $LIBRARIES; do lib_options="$lib_options --lib $library"; done
echo "checker: writing the references"
$GATESYN ref --top naxos_gemv $lib_options --ignore-assertions -o "$work/in/gold.v" rtl/*.sv \
  > "$work/ref_gold.log" 2>&1 || exit 4
$GATESYN ref --top naxos_gemv $lib_options --ignore-assertions -o "$work/in/mutant.v" "$work"/rtl/*.sv \
  > "$work/ref_mutant.log" 2>&1 || exit 4

# Map the mutant to gate cells, because the checker reads word cells only in the golden design
yosys -q -l "$work/gates.log" -p "
  read_verilog -sv -lib sim/ICGx1_ASAP7_75t_L.sv sim/fakeram7_64x21.sv sim/fakeram7_64x256.sv sim/fakeram_256x128.sv
  read_verilog -icells $work/in/mutant.v
  hierarchy -top naxos_gemv
  proc
  setundef -zero
  techmap
  setundef -zero
  opt_clean
  write_verilog -noattr -noexpr $work/in/mutant_gates.v" > /dev/null 2>&1 || exit 4

# Compare both designs after a reset of both domains, with registers free
libraries=$(for library in $LIBRARIES; do printf "'%s', " "$library"; done)
cat > "$work/job.yaml" << EOF
input_paths:
  - ['in/gold.v', 'in/gold.v.boxes']
  - ['in/mutant_gates.v', 'in/mutant.v.boxes']
verilog_design1_top: 'naxos_gemv'
verilog_design2_top: 'naxos_gemv'
liberty_files: [${libraries%, }]
mode: reset
registers: free
reset: {rst_n: 0, presetn: 0}
reset_cycles: 2
golden_x: free
coarse_cells: true
fine_cells: both
clock: ['clk', 'pclk']
control_rule: off
threads: ${MUTANT_CHECKER_THREADS:-4}
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF
echo "checker: proving the mutant equal to the RTL from reset, $budget s at most"
cd "$work" && $EQCHECK --config job.yaml > run.log 2>&1
status=$?
grep -a "Verdict" run.log | sed 's/^.*\] //'
exit $status
