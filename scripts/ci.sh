#!/usr/bin/env bash
# continuous integration: every step runs, each is counted, and any failure fails the whole
set -uo pipefail
cd "$(dirname "$0")/.."

CPUS=${CPUS:-0-11}
THREADS=${THREADS:-4}
SIGNOFF_CORES=${SIGNOFF_CORES:-12}
export CPUS THREADS
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf '%-28s pass  %4d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failures+=("$name")
    printf '%-28s FAIL  %4d s\n' "$name" $((SECONDS - start))
    tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

# a step that must fail, to show that its check can
step_fails() {
  local name=$1
  shift
  if "$@" > "$log_dir/$name.log" 2>&1; then
    failed=$((failed + 1))
    failures+=("$name")
    printf '%-28s FAIL  the check passed a bad input\n' "$name"
  else
    passed=$((passed + 1))
    printf '%-28s pass  (rejected as it should be)\n' "$name"
  fi
}

# specification, model and views
step lock signoff lock
step model_tests python3 model/test_model.py
step model_cases python3 model/make_cases.py --check
step sram_views make views-check

# function on the RTL, for each level; the tops are laid out from the patched copy of the top's RTL
for level in setup_partition bin_partition; do
  step "signoff_$level" taskset -c "$CPUS" signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants \
    --out "build/signoff/ci-$level" -j "$SIGNOFF_CORES"
done
step eco_sources make eco-sources
step signoff_binner taskset -c "$CPUS" signoff run signoff/binner.toml -D rtl=binner_eco \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci-binner -j "$SIGNOFF_CORES"

# four-state run of the patched top, and the same on RTL that lacks one reset, which must fail on that output
step four_state make eco-four-state
step four_state_bad make four-state-bad

# the AXI master alone, restarted on a new ring in each cycle around a line becoming ready
step axi_restart make axi-restart

# power-up with the AXI master's run register full, or nearly full behind reset stages that show no reset
step power_up_forced make power-up-forced

# the testbench with the record path checkers bound, which the sign-off's build of it leaves out
step bench_checkers make bench

# the bin partition through global placement and scan stitching, its equivalence with the RTL, and the floorplan check
step flow_bin_partition make ci-flow
step equiv_bin_partition make equiv-bin_partition
step scan_flush_bin_partition make scan-flush-bin_partition
# the flush of a copy with one chain cut must fail on that chain, not on anything else
step scan_flush_bad bash -c '! make scan-flush-broken-bin_partition > build/ci/scan_flush_broken.out 2>&1 &&
  grep -q "1 of 4 chains failed" build/ci/scan_flush_broken.out'
step_fails floorplan_check_bad python3 scripts/check_floorplan.py --level bin_partition --variant base \
  tests/cases/floorplan_bin_partition_bad.def
# the pin order must stop at a port that belongs to no interface
step pin_order_bad bash -c '! python3 scripts/pin_order.py tests/cases/pin_order_unknown_port.def -o /dev/null \
  > build/ci/pin_order_bad.out 2>&1 && grep -q "port dbg_probe maps to no interface" build/ci/pin_order_bad.out'

# the targets that sign-off does not measure, on a clean case and on one bad input each
clean=tests/cases/targets_bin_partition.def
step targets_clean_case python3 scripts/check_targets.py --no-pending --level bin_partition --placed $clean $clean
# a placed layout about 0.7 points over its target, which must fail on utilization alone
step targets_utilization_bad bash -c "! python3 scripts/check_targets.py --no-pending --level bin_partition \
  --placed tests/cases/targets_utilization_bad.def $clean > $log_dir/targets_utilization_bad.out 2>&1 &&
  grep -q '^MISS  utilization' $log_dir/targets_utilization_bad.out && grep -q '^1 misses' $log_dir/targets_utilization_bad.out"
step_fails targets_slvt_bad python3 scripts/check_targets.py --no-pending --level bin_partition \
  --placed $clean tests/cases/targets_slvt_bad.def
step_fails targets_channel_bad python3 scripts/check_targets.py --no-pending --level binner \
  --lef tests/cases/targets_partitions.lef --placed tests/cases/targets_channel_bad.def tests/cases/targets_channel_bad.def
step_fails targets_clock_slew_bad python3 scripts/check_targets.py --no-pending --level bin_partition \
  --sdc tests/cases/targets_clock_slew_bad.sdc --clock-slews tests/cases/targets_clock_slews.rpt --placed $clean $clean
step_fails targets_slew_unmeasured python3 scripts/check_targets.py --no-pending --level bin_partition \
  --sdc tests/cases/targets_clock_slew_bad.sdc --placed $clean $clean

# an incomplete hand-off, whose LEF and SDC must each fail on their own fault too
step handoff_check_bad bash -c "! python3 scripts/check_handoff.py tests/cases/handoff_bad > $log_dir/handoff_check_bad.out 2>&1 &&
  grep -q '^FAIL missing binner.gds' $log_dir/handoff_check_bad.out &&
  grep -q '^FAIL LEF: VDD has no PORT on M9' $log_dir/handoff_check_bad.out &&
  grep -q '^FAIL LEF: 1 M9 shapes of VSS lie under a blockage' $log_dir/handoff_check_bad.out &&
  grep -q '^FAIL binner_func.sdc: still holds set_driving_cell' $log_dir/handoff_check_bad.out"

# constraints and taps of every level before routing
step early_bin_partition taskset -c "$CPUS" signoff run signoff/bin_partition.toml \
  --early build/bin_partition/5_stitch.def --out build/signoff/early-bin_partition -j "$SIGNOFF_CORES"
step synth_setup_partition make build/setup_partition-base/1_synth.v
step early_setup_partition taskset -c "$CPUS" signoff run signoff/setup_partition.toml \
  --early build/setup_partition-base/1_synth.v --out build/signoff/early-setup_partition -j "$SIGNOFF_CORES"
step synth_binner make build/binner-base/1_synth.v
step early_binner taskset -c "$CPUS" signoff run signoff/binner.toml -D rtl=binner_eco \
  --early build/binner-base/1_synth.v --out build/signoff/early-binner -j "$SIGNOFF_CORES"

echo "$passed passed, $failed failed"
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
  exit 1
fi
