#!/usr/bin/env bash
# Integration checks
set -u -o pipefail
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-8}
log_dir=build/ci
placed=build/flow/ditso_rgbir/placed.odb
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# Count one finished step
record() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: $name passed in $seconds s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED in $seconds s; last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# Run one named step and log it
step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "ci: $name ..."
  "$@" > "$log_dir/$name.log" 2>&1
  record "$name" $? $((SECONDS - started))
}

# Run a check of the project's own on a bad input, which must fail with the expected message
step_bad() {
  local name=$1 expected=$2
  shift 2
  local started=$SECONDS
  echo "ci: $name (must fail) ..."
  "$@" > "$log_dir/$name.log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] && grep -q -- "$expected" "$log_dir/$name.log"; then
    echo "expected failure seen: $expected" >> "$log_dir/$name.log"
    record "$name" 0 $((SECONDS - started))
  else
    echo "the bad input was not caught (exit $status, no line matching '$expected')" >> "$log_dir/$name.log"
    record "$name" 1 $((SECONDS - started))
  fi
}

# Start the function checks of the sign-off command in the background
echo "ci: signoff function checks started in the background"
started_function=$SECONDS
signoff run signoff/ditso_rgbir.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function \
  > "$log_dir/signoff_function.log" 2>&1 &
function_job=$!

# Check the reference model
step model_check python3 model/check_model.py
step model_check_bad python3 model/check_model.py --self-test-bad

# Check that no output is unknown after each reset
step reset_xsim python3 scripts/reset_xsim.py
step_bad reset_xsim_bad "1 failed" python3 scripts/reset_xsim.py --inject-x --build build/xsim/bad

# Check that pclk runs during the joint reset, which the held bus synchronizer needs
step_bad reset_xsim_stopped "pclk edges while both resets were asserted" python3 scripts/reset_xsim.py \
  --build build/xsim/stopped --stop-pclk

# Resolve the first stages of the reset synchronizers at random, and see release 2.1 lose a commit
step presetn_sample python3 scripts/sample_sim.py
step_bad presetn_sample_bad "lost a commit that answered without apb_pslverr" python3 scripts/sample_sim.py --rev bac216d

# Pulse presetn at the core's first load, and see release 2.1 keep UPDATE_PENDING
step apb_reset_first_load python3 scripts/sample_sim.py --test apb_reset_first_load --no-model
step_bad apb_reset_first_load_bad "pclk cycles after presetn rose" python3 scripts/sample_sim.py --rev bac216d \
  --test apb_reset_first_load --no-model

# Check the antenna samples, where the plate without a diode must fail
step antenna_sample make check-antenna-sample ANTENNA_THREADS="$threads"
step_bad antenna_sample_bad "check-antenna: FAIL [1-9][0-9]* items fail" python3 scripts/check_antenna.py \
  build/antenna_sample/bad.gds antenna_sample --build build/antenna_sample/bad --threads "$threads"

# Build through detailed placement, with the scan chains stitched
step flow_place make place THREADS="$threads"

# Check the placed design and the flow's settings against the floorplan and scan targets
step check_floorplan make check-floorplan
step check_floorplan_bad make check-floorplan-bad

# Check every scripted register at its site, and see a moved one caught
step check_slices openroad -python -exit scripts/check_slices.py "$placed"
awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { $5 = sprintf("%.3f", $5 + 4.8) } { print }' \
  build/flow/ditso_rgbir/slices.tsv > "$log_dir/slices_moved.tsv"
step_bad check_slices_bad "1 failed" openroad -python -exit scripts/check_slices.py "$placed" "$log_dir/slices_moved.tsv"
awk -F'\t' 'BEGIN { OFS = "\t" } NR == 2 { $8 = ($8 == "sg13g2_sdfrbpq_1" ? "sg13g2_sdfrbpq_2" : "sg13g2_sdfrbpq_1") } { print }' \
  build/flow/ditso_rgbir/slices.tsv > "$log_dir/slices_resized.tsv"
step_bad check_slices_resized "1 failed" openroad -python -exit scripts/check_slices.py "$placed" "$log_dir/slices_resized.tsv"

# Check the spare cells on the placed database, and see an untied input and a moved spare caught
# The clock tree comes later, so the leaves are left to the report on the final database.
step spare_report openroad -python -exit scripts/spare_report.py "$placed" build/flow/ditso_rgbir/spares.tsv --no-leaves
step_bad spare_report_untied "FAIL tied" openroad -python -exit scripts/spare_report.py "$placed" \
  build/flow/ditso_rgbir/spares.tsv --no-leaves --damage untie
step_bad spare_report_moved "FAIL unchanged" openroad -python -exit scripts/spare_report.py "$placed" \
  build/flow/ditso_rgbir/spares.tsv --no-leaves --damage moved

# Hold the constraints to the limits on the placed database
step signoff_early signoff run signoff/ditso_rgbir.toml --early "$placed"

# Shift a pattern through every chain
step scan_shift python3 scripts/scan_shift.py --netlist "$placed" --build build/scan/ci
step_bad scan_shift_bad "never arrived" python3 scripts/scan_shift.py --netlist "$placed" --build build/scan/ci_bad --break cut

# Trace the held bus reset in the synthesis, and see a copy with one held-bus register on the APB reset fail
step check_held_reset python3 scripts/check_held_reset.py build/flow/ditso_rgbir/synth.v
step_bad check_held_reset_bad "FAIL held-bus reset structure" python3 scripts/check_held_reset.py \
  build/flow/ditso_rgbir/synth.v --damage "$log_dir/synth_held_damaged.v"

# Trace the held bus's fan-in to its resets, and see a copy with one working register on the core reset fail
step check_held_load python3 scripts/check_held_load.py build/flow/ditso_rgbir/synth.v
step_bad check_held_load_bad "FAIL RESET_B from u_core_reset.stage2_reg/Q, a stage with an asynchronous reset" \
  python3 scripts/check_held_load.py build/flow/ditso_rgbir/synth.v --damage "$log_dir/synth_load_damaged.v"

# Collect the function checks
echo "ci: waiting for the signoff function checks"
wait "$function_job"
status=$?
cp "$log_dir/signoff_function.log" "$log_dir/signoff_function.full.log"
record signoff_function $status $((SECONDS - started_function))
tail -n 14 "$log_dir/signoff_function.full.log" | sed 's/^/    /'

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
