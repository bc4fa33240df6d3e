#!/bin/bash
# Equivalence of the 3.1 RTL with the same RTL without the SRAM clock gates

set -u -o pipefail
out_dir=$1
old_src=$2
new_src=$3
netlist=$4
stages=$5
: "${GATESYN:?}" "${EQCHECK:?}" "${CELL_LIBS:?}" "${MACRO_LIBS:?}"
budget=${EQUIV_RTL_BUDGET:-1500}
tools_dir=$(cd "$(dirname "$0")" && pwd)
wrappers="naxos_sram_64x21:fakeram7_64x21 naxos_sram_64x256:fakeram7_64x256 naxos_sram_256x128:fakeram_256x128"

rm -rf "$out_dir"
mkdir -p "$out_dir"
out_dir=$(realpath "$out_dir")
exec > >(tee "$out_dir/run.log") 2>&1
summary=$out_dir/summary.txt
printf '%-22s %-5s %-8s %s\n' attempt exit seconds verdict > "$summary"

lib_args() {
  for library in "$@"; do printf -- '--lib %s ' "$library"; done
}

yaml_list() {
  local first=1
  printf '['
  for item in "$@"; do
    [ $first -eq 1 ] || printf ', '
    printf "'%s'" "$item"
    first=0
  done
  printf ']'
}

# Write a job file: folder, top, clocks, golden inputs, candidate inputs, hints, libraries, then extra lines
write_job() {
  local dir=$1 top=$2 clocks=$3 golden=$4 candidate=$5 hints=$6 libraries=$7
  shift 7
  {
    echo "input_paths:"
    echo "  - $(yaml_list $golden)"
    echo "  - $(yaml_list $candidate)"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: $(yaml_list $libraries)"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: $(yaml_list $clocks)"
    [ -n "$hints" ] && echo "hints: $(yaml_list $hints)"
    echo "threads: 4"
    echo "budget_wall_s: $budget"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
    for line in "$@"; do echo "$line"; done
  } > "$dir/job.yaml"
}

# Run one job and record its exit code and verdict line
run_job() {
  local name=$1 start verdict code
  echo "equiv-rtl: running $name"
  start=$(date +%s)
  (cd "$out_dir/$name" && $EQCHECK --config job.yaml > eqcheck.out 2>&1)
  code=$?
  verdict=$(grep -m 1 -o 'Verdict: .*' "$out_dir/$name/eqcheck.out" || true)
  [ -n "$verdict" ] || verdict="no verdict line: $(tail -n 1 "$out_dir/$name/eqcheck.out")"
  printf '%-22s %-5s %-8s %s\n' "$name" "$code" "$(( $(date +%s) - start ))" "$verdict" >> "$summary"
  echo "equiv-rtl: $name exit $code: $verdict"
  return $code
}

# Whole top with the macros as boxes: the 3.1 netlist against the 3.1 RTL, then against the ungated RTL
for attempt in net-vs-3v1:$new_src net-vs-1v1:$old_src net-vs-1v1-enables:$old_src; do
  name=${attempt%%:*}
  src=${attempt#*:}
  mkdir -p "$out_dir/$name/in"
  echo "equiv-rtl: writing the reference of $src/rtl for $name"
  $GATESYN ref --top naxos_gemv $(lib_args $CELL_LIBS $MACRO_LIBS) --remove-port scan_out \
    --findings "$out_dir/$name/in/ref.findings" -o "$out_dir/$name/in/ref.v" "$src"/rtl/*.sv > "$out_dir/$name/ref.log" 2>&1
  tclsh "$tools_dir/eqcheck_job.tcl" "$out_dir/$name" "$netlist" "$stages" $CELL_LIBS $MACRO_LIBS
  extra="constants: {scan_en: 0}|control_rule: off"
  [ "$name" = net-vs-1v1-enables ] && extra="$extra|clock_gates: as_enables"
  IFS='|' read -r -a extra_lines <<< "$extra"
  write_job "$out_dir/$name" naxos_gemv "clk pclk" "in/ref.v in/ref.v.boxes" "in/net.v in/ref.v.boxes" in/stages \
    "$CELL_LIBS $MACRO_LIBS" "${extra_lines[@]}"
  run_job "$name"
done

# Whole top, the ungated reference against the 3.1 reference
name=ref-vs-ref-enables
mkdir -p "$out_dir/$name/in"
for side in old:$old_src new:$new_src; do
  echo "equiv-rtl: writing the reference of ${side#*:}/rtl for $name"
  $GATESYN ref --top naxos_gemv $(lib_args $CELL_LIBS $MACRO_LIBS) --remove-port scan_out \
    --findings "$out_dir/$name/in/${side%%:*}.findings" -o "$out_dir/$name/in/${side%%:*}.v" "${side#*:}"/rtl/*.sv \
    > "$out_dir/$name/${side%%:*}.log" 2>&1
done
write_job "$out_dir/$name" naxos_gemv "clk pclk" "in/old.v in/old.v.boxes" "in/new.v in/new.v.boxes" "" \
  "$CELL_LIBS $MACRO_LIBS" "constants: {scan_en: 0}" "control_rule: off" "clock_gates: as_enables"
run_job "$name"

# Whole top with the macros built from their simulation models, so the gated clocks reach registers
name=net-vs-1v1-models
mkdir -p "$out_dir/$name/in"
echo "equiv-rtl: writing the reference of $old_src/rtl with the macro models for $name"
$GATESYN ref --top naxos_gemv $(lib_args $CELL_LIBS) --remove-port scan_out --findings "$out_dir/$name/in/ref.findings" \
  -o "$out_dir/$name/in/ref.v" "$old_src"/rtl/*.sv "$old_src"/sim/fakeram*.sv > "$out_dir/$name/ref.log" 2>&1
tclsh "$tools_dir/eqcheck_job.tcl" "$out_dir/$name" "$netlist" "$stages" $CELL_LIBS
candidate="in/net.v"
hints="in/stages"
for pair in $wrappers; do
  macro=${pair#*:}
  echo "equiv-rtl: building $macro from its model for $name"
  mkdir -p "$out_dir/$name/in/$macro"
  $GATESYN "$tools_dir/sram_unit_synth.tcl" "$out_dir/$name/in/$macro" "$macro" "$new_src/sim/$macro.sv" \
    > "$out_dir/$name/$macro.synth.log" 2>&1
  candidate="$candidate in/$macro/net.v"
done
write_job "$out_dir/$name" naxos_gemv "clk pclk" "in/ref.v in/ref.v.boxes" "$candidate in/ref.v.boxes" "$hints" \
  "$CELL_LIBS" "constants: {scan_en: 0}" "control_rule: off" "clock_gates: as_enables"
run_job "$name"

# Repeat it without the enable rule
plain=net-vs-1v1-models-plain
mkdir -p "$out_dir/$plain"
cp -r "$out_dir/$name/in" "$out_dir/$plain/"
grep -v '^clock_gates:' "$out_dir/$name/job.yaml" > "$out_dir/$plain/job.yaml"
run_job "$plain"

# Repeat it with the gate enable of u_bank1_scale tied low in a copy of the netlist, which must be found different
fault=net-vs-1v1-models-fault
mkdir -p "$out_dir/$fault"
cp -r "$out_dir/$name/in" "$out_dir/$name/job.yaml" "$out_dir/$fault/"
perl -0 -i -pe 's/(\\u_bank1_scale\.u_clock_gate\.u_icg\s*\((?:(?!\);).)*?\.ENA\()[^)]*\)/${1}1\x27b0)/s' \
  "$out_dir/$fault/in/net.v"
if cmp -s "$out_dir/$name/in/net.v" "$out_dir/$fault/in/net.v"; then
  echo "equiv-rtl: fault not applied to the netlist copy"
  exit 1
fi
run_job "$fault"

# SRAM wrappers one by one with the macro models: the 3.1 wrapper built by synthesis against the ungated wrapper
# The last two jobs repeat the smallest wrapper without the enable rule and with the gate enable inverted. A fault
# passes the self-check on exit 1 or 2, because the checker can end a real difference without an answer.
unit_libs=$(printf '%s\n' $CELL_LIBS | grep -v SLVT | tr '\n' ' ')
units_failed=0
for pair in $wrappers naxos_sram_64x21:fakeram7_64x21:plain naxos_sram_64x21:fakeram7_64x21:fault; do
  IFS=: read -r wrapper macro variant <<< "$pair"
  name=unit-${wrapper#naxos_sram_}${variant:+-$variant}
  mkdir -p "$out_dir/$name/in" "$out_dir/$name/rtl"
  cp "$new_src/rtl/$wrapper.sv" "$new_src/rtl/naxos_clock_gate.sv" "$out_dir/$name/rtl/"
  if [ "$variant" = fault ]; then
    sed -i 's/\.enable      (ce),/.enable      (~ce),/' "$out_dir/$name/rtl/$wrapper.sv"
    grep -q '(~ce)' "$out_dir/$name/rtl/$wrapper.sv" || { echo "equiv-rtl: fault not applied"; exit 1; }
  fi
  echo "equiv-rtl: writing the ungated reference and the 3.1 netlist of $wrapper for $name"
  $GATESYN ref --top "$wrapper" $(lib_args $unit_libs) --findings "$out_dir/$name/in/ref.findings" \
    -o "$out_dir/$name/in/ref.v" "$old_src/rtl/$wrapper.sv" "$old_src/sim/$macro.sv" > "$out_dir/$name/ref.log" 2>&1
  $GATESYN "$tools_dir/sram_unit_synth.tcl" "$out_dir/$name/in" "$wrapper" "$out_dir/$name"/rtl/*.sv \
    "$new_src/sim/$macro.sv" > "$out_dir/$name/synth.log" 2>&1
  extra=()
  [ "$variant" = plain ] || extra=("clock_gates: as_enables")
  write_job "$out_dir/$name" "$wrapper" clk "in/ref.v in/ref.v.boxes" "in/net.v in/ref.v.boxes" in/stages \
    "$unit_libs" "${extra[@]}"
  run_job "$name"
  code=$?
  case $variant in
    "") [ $code -eq 0 ] || units_failed=1 ;;
    fault) [ $code -eq 1 ] || [ $code -eq 2 ] || { echo "equiv-rtl: the inverted enable passed or was refused"; units_failed=1; } ;;
  esac
done

# Check that nothing but the wrappers differs
changed=$(diff -rq "$old_src/rtl" "$new_src/rtl" | sed 's#.*/\(naxos_[a-z0-9_]*\.sv\).*#\1#' | sort | tr '\n' ' ')
echo "equiv-rtl: RTL files that differ: $changed" >> "$summary"
expected=$(for pair in $wrappers; do echo "${pair%%:*}.sv"; done | sort | tr '\n' ' ')
[ "$changed" = "$expected" ] || { echo "equiv-rtl: files beyond the SRAM wrappers differ" | tee -a "$summary"; units_failed=1; }

cat "$summary"

# Judge the proof of 3.1 against the ungated RTL
whole=$(awk '$1 == "net-vs-1v1-models" {print $2}' "$summary")
whole_fault=$(awk '$1 == "net-vs-1v1-models-fault" {print $2}' "$summary")
if [ "$whole" = 0 ] && { [ "$whole_fault" = 1 ] || [ "$whole_fault" = 2 ]; }; then
  echo "equiv-rtl: 3.1 RTL proved equal to the ungated RTL on the whole top, with the macro models"
elif [ $units_failed -eq 0 ]; then
  echo "equiv-rtl: 3.1 RTL proved equal to the ungated RTL wrapper by wrapper, with the macro models; every other file is the same"
else
  echo "equiv-rtl: FAIL no proof of the 3.1 RTL against the ungated RTL"
  exit 1
fi
