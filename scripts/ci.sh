#!/usr/bin/env bash
# every step runs even after a failure, so one landing shows all that is broken
set -u
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/      /'
    fi
}

# signoff exits 0 on PARTIAL and OPEN; only a verdict line proves the run ended
signoff_partial() {
    local log=$1
    shift
    signoff run "$@" > "$log" 2>&1
    local status=$?
    cat "$log"
    [ $status -eq 0 ] && tail -n 1 "$log" | grep -q '^SIGNOFF \(PARTIAL\|OPEN\|PASS\)'
}

# long steps started in the background beside the others, and judged where they are joined
started=()
start_step() {
    local name=$1
    shift
    started+=("$name")
    ( start=$SECONDS; "$@" > "$out/$name.log" 2>&1; echo "$? $((SECONDS - start))" > "$out/$name.status" ) &
}

join_step() {
    local name=$1
    wait
    read -r status seconds < "$out/$name.status"
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "pass  $name ($seconds s, in the background)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($seconds s, in the background), last lines of $out/$name.log:"
        tail -n 15 "$out/$name.log" | sed 's/^/      /'
    fi
}

expect_failure() {
    local expected=$1
    shift
    "$@"
    local status=$?
    echo "exit $status, expected $expected"
    [ $status -eq "$expected" ]
}

step eco1_sources make eco1-src
step eco2_sources make eco2-src
step lp_sources make lp-src
start_step eco2_function signoff_partial "$out/eco2_function.txt" signoff/mcs_eco2.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_eco2_function"
start_step lp_function signoff_partial "$out/lp_function.txt" signoff/mcs_lp.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_lp_function"
step function signoff_partial "$out/function.txt" signoff/mcs.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_function"
step eco1_function signoff_partial "$out/eco1_function.txt" signoff/mcs_eco1.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_eco1_function"
step flow make ci-flow
step place make place
step equivalence make equiv
step eco1_equivalence make eco1-equiv
step early signoff_partial "$out/early.txt" signoff/mcs.toml --early build/mcs/3_2_detail.def --out "$out/signoff_early"
step floorplan python3 scripts/floorplan_check.py build/mcs/2_5_pins.def --settings flow/settings.tcl --stage floorplan
step placed python3 scripts/floorplan_check.py build/mcs/3_2_detail.def --settings flow/settings.tcl --stage placed --chains build/mcs/reports/scan_chains.txt
step vt_mix python3 scripts/vt_mix.py build/mcs/3_2_detail.def
step four_state make four-state

# the 900 MHz grade: its function at 1.111 ns, the locked bench's watchdog stop there, and its placement
step grade900_sources make grade900-src
step grade900_function signoff_partial "$out/grade900_function.txt" signoff/mcs_900.toml --only lock,design,bench,coverage,mutants --out "$out/signoff_grade900_function"
step grade900_bench_locked make grade900-bench-locked
step grade900_place make grade900-place
step grade900_early signoff_partial "$out/grade900_early.txt" signoff/mcs_900.toml --early build/mcs_900/3_2_detail.def --out "$out/signoff_grade900_early"
step grade900_placed python3 scripts/floorplan_check.py build/mcs_900/3_2_detail.def --settings flow/settings.tcl --stage placed --chains build/mcs_900/reports/scan_chains.txt
step grade900_vt_mix python3 scripts/vt_mix.py build/mcs_900/3_2_detail.def

# release 1.3: the function of ECO 2, and the placement of the base layers with their spare cells
step spare_place make spare-place
step spare_early signoff_partial "$out/spare_early.txt" signoff/mcs_spare.toml --early build/mcs_spare/3_2_detail.def --out "$out/signoff_spare_early"
step spare_placed python3 scripts/floorplan_check.py build/mcs_spare/3_2_detail.def --settings flow/settings.tcl --stage placed --chains build/mcs_spare/reports/scan_chains.txt
step spare_vt_mix python3 scripts/vt_mix.py build/mcs_spare/3_2_detail.def
step spare_report make spare-report-placed

# release 1.4: the scope of its patch, the measuring phase of the workload, and the placement of the layout
# with its RAM gates and spare set; its function runs in the background from the start
step lp_scope make lp-scope
step lp_power_window make lp-power-window
step lp_place make lp-place
step lp_early signoff_partial "$out/lp_early.txt" signoff/mcs_lp.toml --early build/mcs_lp/3_2_detail.def --out "$out/signoff_lp_early"
step lp_placed python3 scripts/floorplan_check.py build/mcs_lp/3_2_detail.def --settings flow/settings.tcl --stage placed --chains build/mcs_lp/reports/scan_chains.txt
step lp_vt_mix python3 scripts/vt_mix.py build/mcs_lp/3_2_detail.def
step lp_spare_report make lp-spare-report-placed

# release 1.5: the spare sites from the compact placement without spares, and the placement of mcs_compact
# with its spare set and RAM gates on the compact L
compact_settings=(--settings flow/settings.tcl --settings flow/settings_compact.tcl)
step compact_spare_sites make compact-spare-sites
step compact_place make compact-place
step compact_early signoff_partial "$out/compact_early.txt" signoff/mcs_compact.toml --early build/mcs_compact/3_2_detail.def --out "$out/signoff_compact_early"
step compact_floorplan python3 scripts/floorplan_check.py build/mcs_compact/2_5_pins.def "${compact_settings[@]}" --stage floorplan
step compact_placed python3 scripts/floorplan_check.py build/mcs_compact/3_2_detail.def "${compact_settings[@]}" --stage placed --chains build/mcs_compact/reports/scan_chains.txt
step compact_vt_mix python3 scripts/vt_mix.py build/mcs_compact/3_2_detail.def
step compact_spare_report make compact-spare-report-placed

# the project's own checks must fail on their bad inputs
step floorplan_bad expect_failure 1 python3 scripts/floorplan_check.py tests/cases/floorplan_bad.def --settings flow/settings.tcl --chains tests/cases/scan_chains_bad.txt
step floorplan_unparsed expect_failure 2 python3 scripts/floorplan_check.py tests/cases/floorplan_unparsed.def
step vt_mix_bad expect_failure 1 python3 scripts/vt_mix.py tests/cases/vt_mix_slvt.v
step vt_mix_unparsed expect_failure 2 python3 scripts/vt_mix.py tests/cases/vt_mix_unparsed.v
step model_compare_bad expect_failure 1 python3 scripts/model_compare.py --tolerance 2 tests/cases/model_check_block.txt tests/cases/model_check_model_bad.txt
step model_compare_unparsed expect_failure 2 python3 scripts/model_compare.py --tolerance 2 tests/cases/model_check_block.txt tests/cases/model_check_model_unparsed.txt
tech_lef=${FLOW_HOME:?}/platforms/asap7/lef/asap7_tech_1x_201209.lef
step abstract_bad expect_failure 1 python3 scripts/abstract_check.py tests/cases/abstract_bad.lef --tech "$tech_lef"
step abstract_pin_covered expect_failure 1 python3 scripts/abstract_check.py tests/cases/abstract_pin_covered.lef --tech "$tech_lef"
step bench_bad_pointer make bench-bad-pointer
step eco1_bad_clear make eco1-bad-clear
step eco1_equivalence_bad make eco1-equiv-bad
step eco1_bad_models make eco1-bad-models
step grade900_bad_clear make grade900-bad-clear
step eco2_bad_disable make eco2-bad-disable
step mask_layers_cases make mask-layers-cases
step lp_scope_bad make lp-scope-bad
step lp_assertions_bad make lp-assertions-bad
step lp_power_window_bad make lp-power-window-bad
step compact_floorplan_bad make compact-floorplan-bad
step compact_abstract_bad python3 tests/abstract_compare_outline_test.py tests/cases/abstract_outline_base.lef build/mcs/3_2_detail.def --new-def build/mcs_compact/3_2_detail.def --cases "$out/abstract_outline"
join_step eco2_function
join_step lp_function

if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
