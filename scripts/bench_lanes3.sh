#!/usr/bin/env bash
# Testbench runs on the three-lane fallback
set -uo pipefail

# The simulator command comes from the tool make include, followed here by sources and options
simulator="$1"
out=build/lanes3
mkdir -p "$out/logs"

# Copy the top with three lanes as its default, since the bench overrides no parameter
sed 's/parameter int LANES = 4/parameter int LANES = 3/' rtl/naxos_gemv.sv > "$out/naxos_gemv.sv"
if ! grep -q 'parameter int LANES = 3' "$out/naxos_gemv.sv"; then
  echo "lanes3: could not set LANES in the copy of the top"
  exit 1
fi

# List the sources as the design description does, with the copied top
read -r -a sources < <(python3 -c "
import json
design = json.load(open('design.json'))
files = [f if f != 'rtl/naxos_gemv.sv' else '$out/naxos_gemv.sv' for f in design['files']]
print(' '.join(files + design['bench']['files']))")
mapfile -t runs < <(python3 -c "
import json
print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))")

# Run every bench entry and read its last line
passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  log="$out/logs/$name.log"
  echo "lanes3: running $run"
  $simulator "${sources[@]}" sim/*.sv -I tb --top naxos_gemv_tb --seed 1 $run +period_ns=1 > "$log" 2>&1
  status=$?
  last=$(grep -v '^\s*$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "lanes3: $run passed $(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    failed=$((failed + 1))
    echo "lanes3: $run FAILED, see $log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
