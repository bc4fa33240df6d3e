#!/usr/bin/env bash
# Proofs of the surviving mutants
set -uo pipefail

out=${MUTANT_PROOF_DIR:-build/mutant-proofs}
budget=${MUTANT_PROOF_BUDGET:-1800}
checker=${MUTANT_CHECKER:-}
only=${MUTANT_PROOF_ONLY:-}
rtl_dir=${MUTANT_PROOF_RTL:-rtl}
cases=tests/mutants
failures=0
passes=0

reducer_files="naxos_clock_gate naxos_fp32_add naxos_reducer"
top_files="naxos_sync naxos_reset_sync naxos_clock_gate naxos_sram_64x256 naxos_sram_64x21 naxos_sram_256x128
  naxos_fp32_add naxos_lane naxos_block_scale naxos_row_accum naxos_ingress naxos_act_loader naxos_tile_seq
  naxos_merge_buf naxos_scoreboard naxos_reducer naxos_apb_regs naxos_gemv"

for tool in yosys yosys-abc tclsh patch; do
  command -v $tool > /dev/null || { echo "mutant-proofs: $tool is missing"; exit 1; }
done

# Write the stack row masks of the reducer proofs
mkdir -p "$out"
stack_mask=$out/stack_mask.v
tclsh scripts/stack_mask.tcl "$stack_mask" || { echo "mutant-proofs: the stack masks were not written"; exit 1; }

# Turn every flip-flop of one design into a port pair, with clock gates as enables
prepare() {
  local dir=$1 name=$2 top=$3 rtl=$4
  local files=$reducer_files
  [ "$top" = naxos_gemv ] && files=$top_files
  local sources=""
  for file in $files; do sources="$sources $rtl/$file.sv"; done
  yosys -q -l "$dir/prepare_$name.log" -p "
    read_verilog -sv sim/ICGx1_ASAP7_75t_L.sv
    read_verilog -sv -lib sim/fakeram7_64x21.sv sim/fakeram7_64x256.sv sim/fakeram_256x128.sv
    read_slang --top $top --ignore-assertions $sources
    hierarchy -top $top
    proc
    flatten
    setundef -zero
    opt_clean
    memory -nomap -nordff
    memory_map
    opt_expr
    opt_clean
    formalff -declockgate
    opt_clean
    async2sync
    dffunmap
    setundef -undriven -zero
    opt_clean -purge
    splitnets -driver
    expose -evert t:fakeram*
    expose -dff -evert-dff
    opt_clean
    rename $top $name
    write_rtlil $dir/$name.il
    write_json $dir/$name.json" > /dev/null 2>&1
}

# Prove one job and compare the verdict with the one expected
# Arguments: job, top, patch or none, expected verdict, engine, then the options of the product machine.
prove() {
  local job=$1 top=$2 patch=$3 expect=$4 engine=$5
  shift 5
  local dir=$out/$job
  local start=$SECONDS
  if [ -n "$only" ] && [[ " $only " != *" $job "* ]]; then
    echo "mutant-proofs: $job skipped"
    return
  fi
  rm -rf "$dir"
  mkdir -p "$dir"
  echo "mutant-proofs: $job: $top, mutant $patch, expecting $expect"

  # Apply the patch to a copy of the RTL
  cp -r "$rtl_dir" "$dir/rtl"
  if [ "$patch" != none ] && ! patch -s -p1 -d "$dir" < "$cases/$patch.patch"; then
    finish "$job" FAIL "the patch does not apply"
    return
  fi
  if ! prepare "$dir" gold "$top" "$rtl_dir" || ! prepare "$dir" mutant "$top" "$dir/rtl"; then
    finish "$job" FAIL "synthesis of the designs, see $dir/prepare_*.log"
    return
  fi

  # Build the product machine and write it as an AIG
  if ! tclsh scripts/mutant_miter.tcl -gold "$dir/gold.json" -mutant "$dir/mutant.json" -out "$dir/miter.v" "$@" \
       > "$dir/miter.log" 2>&1; then
    finish "$job" FAIL "product machine, see $dir/miter.log"
    return
  fi
  sed 's/^/  /' "$dir/miter.log"
  if ! yosys -q -l "$dir/aig.log" -p "
      read_rtlil $dir/gold.il
      read_rtlil $dir/mutant.il
      read_verilog -sv $dir/miter.v
      hierarchy -top miter
      proc
      flatten
      opt -fast
      formalff -clk2ff
      opt_clean
      setundef -undriven -anyseq
      techmap
      opt -fast
      aigmap
      opt_clean
      write_aiger -zinit $dir/miter.aig" > /dev/null 2>&1; then
    finish "$job" FAIL "AIG, see $dir/aig.log"
    return
  fi

  # Run the engine, which ends in a proof, a counterexample or no answer
  # The sequential equivalence engine leaves what it could not decide in sm01.aig, which property directed
  # reachability then takes. A bounded search only looks for counterexamples. Induction runs its step on the
  # reduced product only after a search of 20 frames has found no counterexample, because the step alone
  # proves nothing about the first frames.
  if [ "$engine" = search ]; then
    (cd "$dir" && timeout "$budget" yosys-abc -c "read_aiger miter.aig; print_stats; scorr; bmc3 -F 100") \
      > "$dir/abc.log" 2>&1
  elif [ "$engine" = induction ]; then
    (cd "$dir" && timeout "$budget" yosys-abc -c \
      "read_aiger miter.aig; print_stats; scorr; print_stats; write_aiger reduced.aig; bmc3 -F 20") > "$dir/abc.log" 2>&1
    if grep -aq "No output asserted in 20 frames" "$dir/abc.log"; then
      local left=$((budget - SECONDS + start))
      [ $left -lt 60 ] && left=60
      (cd "$dir" && timeout "$left" yosys-abc -c "read_aiger reduced.aig; ind -F 8 -v") >> "$dir/abc.log" 2>&1
    fi
  else
    (cd "$dir" && timeout "$budget" yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v") > "$dir/abc.log" 2>&1
    if grep -aq "Networks are UNDECIDED" "$dir/abc.log" && [ -f "$dir/sm01.aig" ]; then
      local left=$((budget - SECONDS + start))
      [ $left -lt 60 ] && left=60
      echo "  equivalence engine undecided, reachability on the reduced product for $left s at most"
      (cd "$dir" && timeout "$left" yosys-abc -c "read_aiger sm01.aig; print_stats; pdr -T $left") \
        >> "$dir/abc.log" 2>&1
    fi
  fi
  local verdict=undecided
  local line
  line=$(grep -a "Networks are\|asserted in frame\|Property proved\|Property DISPROVED\|No output asserted" \
         "$dir/abc.log" | tail -n 1 | sed 's/\x1b\[[0-9;]*m//g')
  case "$line" in
    *"Networks are equivalent"*|*"Property proved"*) verdict=proved ;;
    *"not equivalent"*|*"NOT EQUIVALENT"*|*"asserted in frame"*|*DISPROVED*) verdict=counterexample ;;
  esac
  echo "  ${line:-no verdict within $budget s}"
  if [ "$verdict" = "$expect" ]; then
    finish "$job" PASS "$verdict, $((SECONDS - start)) s"
  else
    finish "$job" FAIL "$verdict, expected $expect, $((SECONDS - start)) s"
  fi
}

# Record the result of one job
declare -A result
finish() {
  result[$1]=$2
  echo "mutant-proofs: $1 $2 ($3)"
  if [ "$2" = PASS ]; then passes=$((passes + 1)); else failures=$((failures + 1)); fi
}

# Report a mutant as proved only when all the jobs that it rests on passed
verdict() {
  local mutant=$1
  shift
  local job
  [ -n "$only" ] && return
  for job in "$@"; do
    if [ "${result[$job]:-FAIL}" != PASS ]; then
      echo "mutant-proofs: mutant $mutant FAIL (rests on $job, which did not pass)"
      return
    fi
  done
  echo "mutant-proofs: mutant $mutant PASS"
}

# Try the equivalence checker first where it is set up
if [ -n "$checker" ]; then
  for patch in sel_right_start sel_left_reset sel_left_unreset; do
    echo "mutant-proofs: equivalence checker on $patch"
    $checker "$out/checker/$patch" "$cases/$patch.patch"
    echo "mutant-proofs: equivalence checker on $patch ended with exit $?"
  done
fi

# Hold every stack row of both designs at zero until it is written outside reset
stack_rows=""
for entry in 0 1 2 3; do
  for row in 0 1 2 3; do
    for low in 0 32 64 96; do
      stack_rows="$stack_rows both:g_entry[$entry].g_row[$row].row_word[$((low + 31)):$low]"
    done
  done
done

# Check that the slice count changes only while the reducer has no plan
# The reducer proofs below take this as an assumption, so they rest on it. It holds only together with the job
# state lemma, so both are proved as one induction, for core resets of two cycles or more. The controls show a
# counterexample without the reset assumption and a START that changes the slice count with it.
prove slices_steady naxos_gemv none proved induction -reset_frames "0 1 2 3 4" -resets "rst_n=0 presetn=0" \
  -free_clock pclk -assume $cases/reset_two_cycles.v -lemma "$cases/slices_steady_top.v $cases/job_state_top.v"
prove short_reset naxos_gemv none counterexample induction -reset_frames "0 1 2 3 4" -resets "rst_n=0 presetn=0" \
  -free_clock pclk -lemma "$cases/slices_steady_top.v $cases/job_state_top.v"
prove slices_fixed naxos_gemv none counterexample search -reset_frames "0 1 2 3 4" -resets "rst_n=0 presetn=0" \
  -free_clock pclk -assume $cases/reset_two_cycles.v -lemma $cases/slices_fixed_top.v

# Check that the original never selects right operand entry 0, and that the check sees entry 1 selected
prove right_entry0_idle naxos_reducer none proved dprove -reset_frames "0 1" -resets "rst rst_port" \
  -assume $cases/slices_steady.v -lemma $cases/right_entry0_idle.v
prove right_entry1_idle naxos_reducer none counterexample dprove -reset_frames "0 1" -resets "rst rst_port" \
  -assume $cases/slices_steady.v -lemma $cases/right_entry1_idle.v

# Prove mutant 104, whose entry 0 keeps its value at an operation start, with the original's entry 0 held at zero
prove sel_right_start naxos_reducer sel_right_start proved dprove -reset_frames "0 1" -resets "rst rst_port" \
  -force "gold:sel_right[0]" -extra $cases/right_entry0_force.v
prove result_bit naxos_reducer result_bit counterexample dprove -reset_frames "0 1" -resets "rst rst_port" \
  -force "gold:sel_right[0]" -extra $cases/right_entry0_force.v

# Prove mutants 106 and 108, whose left selects differ only after a reset, with scan held off
# The stack lemma fails when the slice count may change during a plan, which the bounded search shows.
for patch in sel_left_reset sel_left_unreset; do
  prove $patch naxos_reducer $patch proved dprove -reset_frames "0 1" -resets "rst rst_port" -hold scan_en=0 \
    -assume $cases/slices_steady.v -force "$stack_rows" -extra $stack_mask -lemma $cases/stack_clean.v
done
prove stack_free_slices naxos_reducer none counterexample search -reset_frames "0 1" -resets "rst rst_port" \
  -hold scan_en=0 -force "$stack_rows" -extra $stack_mask -lemma $cases/stack_clean.v
prove result_bit_stack naxos_reducer result_bit counterexample dprove -reset_frames "0 1" -resets "rst rst_port" \
  -hold scan_en=0 -assume $cases/slices_steady.v -force "$stack_rows" -extra $stack_mask \
  -lemma $cases/stack_clean.v

# Sum up by mutant
verdict 104 slices_steady short_reset slices_fixed right_entry0_idle right_entry1_idle sel_right_start result_bit
verdict 106 slices_steady short_reset slices_fixed sel_left_reset stack_free_slices result_bit_stack
verdict 108 slices_steady short_reset slices_fixed sel_left_unreset stack_free_slices result_bit_stack
echo "$passes passed, $failures failed"
[ $failures -eq 0 ]
