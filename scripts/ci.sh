#!/usr/bin/env bash
# every step runs even after a failure, so one landing shows all that is broken
set -u
cd "$(dirname "$0")/.."

out=build/ci
results=$out/lanes
rm -rf "$results"
mkdir -p "$out" "$results"
ci_start=$SECONDS
lane=sources

# lanes print side by side, so each report goes out whole under a lock
report() {
    { flock 9; printf '%s\n' "$1"; } 9> "$out/report.lock"
}

step() {
    local name=$1
    shift
    local log="$out/$name.log"
    local start=$SECONDS
    if "$@" > "$log" 2>&1; then
        echo "pass $name" >> "$results/$lane.steps"
        report "pass  $name ($((SECONDS - start)) s)"
    else
        echo "FAIL $name" >> "$results/$lane.steps"
        report "FAIL  $name ($((SECONDS - start)) s), last lines of $log:
$(tail -n 15 "$log" | sed 's/^/      /')"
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

expect_failure() {
    local expected=$1
    shift
    "$@"
    local status=$?
    echo "exit $status, expected $expected"
    [ $status -eq "$expected" ]
}

# a lane runs its steps in order in the background with its own count of cores, which its layout, synthesis,
# equivalence and sign-off steps take as THREADS and -j. The placed DEFs and the compact spare sites came out byte
# for byte alike at THREADS=2, 3, 4 and 8, so a lane's count does not change the layouts it checks.
lanes=()
start_lane() {
    local name=$1
    local lane_cores=$2
    shift 2
    lanes+=("$name")
    (
        lane=$name
        cores=$lane_cores
        start=$SECONDS
        "$@"
        echo $((SECONDS - start)) > "$results/$name.seconds"
    ) &
}

# source copies, one at a time: their rules remove and remake each copy, and every lane reads them
step eco1_sources make eco1-src
step eco2_sources make eco2-src
step lp_sources make lp-src
step fixes_sources make fixes-src
step grade900_sources make grade900-src
step compact900_sources make compact900-src
step table4k_sources make table4k-src
echo $((SECONDS - ci_start)) > "$results/sources.seconds"

# the base layout, both equivalence checks, which also read its synthesis, and the project's own checks on their
# bad inputs
mcs_lane() {
    step flow make ci-flow THREADS=$cores
    step place make place THREADS=$cores
    step equivalence make equiv THREADS=$cores
    step eco1_equivalence make eco1-equiv THREADS=$cores
    step early signoff_partial "$out/early.txt" signoff/mcs.toml --early build/mcs/3_2_detail.def -j $cores \
        --out "$out/signoff_early"
    step floorplan python3 scripts/floorplan_check.py build/mcs/2_5_pins.def --settings flow/settings.tcl --stage floorplan
    step placed python3 scripts/floorplan_check.py build/mcs/3_2_detail.def --settings flow/settings.tcl --stage placed \
        --chains build/mcs/reports/scan_chains.txt
    step vt_mix python3 scripts/vt_mix.py build/mcs/3_2_detail.def
    step four_state make four-state THREADS=$cores
    step eco1_equivalence_bad make eco1-equiv-bad THREADS=$cores

    step floorplan_bad expect_failure 1 python3 scripts/floorplan_check.py tests/cases/floorplan_bad.def \
        --settings flow/settings.tcl --chains tests/cases/scan_chains_bad.txt
    step floorplan_unparsed expect_failure 2 python3 scripts/floorplan_check.py tests/cases/floorplan_unparsed.def
    step vt_mix_bad expect_failure 1 python3 scripts/vt_mix.py tests/cases/vt_mix_slvt.v
    step vt_mix_unparsed expect_failure 2 python3 scripts/vt_mix.py tests/cases/vt_mix_unparsed.v
    step model_compare_bad expect_failure 1 python3 scripts/model_compare.py --tolerance 2 tests/cases/model_check_block.txt \
        tests/cases/model_check_model_bad.txt
    step model_compare_unparsed expect_failure 2 python3 scripts/model_compare.py --tolerance 2 \
        tests/cases/model_check_block.txt tests/cases/model_check_model_unparsed.txt
    local tech_lef=${FLOW_HOME:?}/platforms/asap7/lef/asap7_tech_1x_201209.lef
    step abstract_bad expect_failure 1 python3 scripts/abstract_check.py tests/cases/abstract_bad.lef --tech "$tech_lef"
    step abstract_pin_covered expect_failure 1 python3 scripts/abstract_check.py tests/cases/abstract_pin_covered.lef \
        --tech "$tech_lef"
    step bench_bad_pointer make bench-bad-pointer THREADS=$cores

    step function signoff_partial "$out/function.txt" signoff/mcs.toml --only lock,design,bench,coverage,mutants \
        -j $cores --out "$out/signoff_function"
}

# release 1.1 and its 900 MHz grade: the ECO's function and bad copies, the grade's function at 1.111 ns, the
# locked bench's watchdog stop there, and the grade's placement
grade900_lane() {
    step eco1_bad_clear make eco1-bad-clear THREADS=$cores
    step eco1_bad_models make eco1-bad-models THREADS=$cores
    step grade900_bench_locked make grade900-bench-locked THREADS=$cores
    step grade900_place make grade900-place THREADS=$cores
    step grade900_placed python3 scripts/floorplan_check.py build/mcs_900/3_2_detail.def --settings flow/settings.tcl \
        --stage placed --chains build/mcs_900/reports/scan_chains.txt
    step grade900_vt_mix python3 scripts/vt_mix.py build/mcs_900/3_2_detail.def
    step grade900_bad_clear make grade900-bad-clear THREADS=$cores
    step grade900_function signoff_partial "$out/grade900_function.txt" signoff/mcs_900.toml \
        --only lock,design,bench,coverage,mutants -j $cores --out "$out/signoff_grade900_function"
    step eco1_function signoff_partial "$out/eco1_function.txt" signoff/mcs_eco1.toml \
        --only lock,design,bench,coverage,mutants -j $cores --out "$out/signoff_eco1_function"
}

# release 1.3: the placement of the base layers with their spare cells, and the function of ECO 2
spare_lane() {
    step spare_place make spare-place THREADS=$cores
    step spare_placed python3 scripts/floorplan_check.py build/mcs_spare/3_2_detail.def --settings flow/settings.tcl \
        --stage placed --chains build/mcs_spare/reports/scan_chains.txt
    step spare_vt_mix python3 scripts/vt_mix.py build/mcs_spare/3_2_detail.def
    step spare_report make spare-report-placed THREADS=$cores
    step eco2_bad_disable make eco2-bad-disable THREADS=$cores
    step mask_layers_cases make mask-layers-cases THREADS=$cores
    step eco2_function signoff_partial "$out/eco2_function.txt" signoff/mcs_eco2.toml \
        --only lock,design,bench,coverage,mutants -j $cores --out "$out/signoff_eco2_function"
}

# release 1.4, the scope of its patch, the measuring phase of the workload and the placement of the mended copy with
# its RAM gates and spare set, the mended bench's new runs on the unmended RTL, then release 1.5, the spare sites
# from the compact placement without spares and the placement of mcs_compact on the compact L; the function of the
# mended copy last
lp_lane() {
    step lp_scope make lp-scope THREADS=$cores
    step lp_power_window make lp-power-window THREADS=$cores
    step lp_place make lp-place THREADS=$cores
    step lp_early signoff_partial "$out/lp_early.txt" signoff/mcs_lp.toml --early build/mcs_lp/3_2_detail.def -j $cores \
        --out "$out/signoff_lp_early"
    step lp_placed python3 scripts/floorplan_check.py build/mcs_lp/3_2_detail.def --settings flow/settings.tcl \
        --stage placed --chains build/mcs_lp/reports/scan_chains.txt
    step lp_vt_mix python3 scripts/vt_mix.py build/mcs_lp/3_2_detail.def
    step lp_spare_report make lp-spare-report-placed THREADS=$cores
    step lp_scope_bad make lp-scope-bad THREADS=$cores
    step lp_assertions_bad make lp-assertions-bad THREADS=$cores
    step lp_power_window_bad make lp-power-window-bad THREADS=$cores
    step fixes_before make fixes-before THREADS=$cores
    step fixes_power_window make fixes-power-window THREADS=$cores

    local compact_settings=(--settings flow/settings.tcl --settings flow/settings_compact.tcl)
    step compact_spare_sites make compact-spare-sites THREADS=$cores
    step compact_place make compact-place THREADS=$cores
    step compact_floorplan python3 scripts/floorplan_check.py build/mcs_compact/2_5_pins.def "${compact_settings[@]}" \
        --stage floorplan
    step compact_placed python3 scripts/floorplan_check.py build/mcs_compact/3_2_detail.def "${compact_settings[@]}" \
        --stage placed --chains build/mcs_compact/reports/scan_chains.txt
    step compact_vt_mix python3 scripts/vt_mix.py build/mcs_compact/3_2_detail.def
    step compact_spare_report make compact-spare-report-placed THREADS=$cores
    # its floorplan stages are those of compact_place, so it runs after that step in this lane
    step compact_floorplan_bad make compact-floorplan-bad THREADS=$cores

    step lp_function signoff_partial "$out/lp_function.txt" signoff/mcs_lp.toml --only lock,design,bench,coverage,mutants \
        -j $cores --out "$out/signoff_lp_function"
}

# release 1.6: release 1.4's function at 900 MHz on the compact L, with its bench, window, spare sites and placement
compact900_lane() {
    local compact_settings=(--settings flow/settings.tcl --settings flow/settings_compact.tcl)
    step compact900_bench_locked make compact900-bench-locked THREADS=$cores
    step compact900_power_window make compact900-power-window THREADS=$cores
    step compact900_spare_sites make compact900-spare-sites THREADS=$cores
    step compact900_place make compact900-place THREADS=$cores
    step compact900_floorplan python3 scripts/floorplan_check.py build/mcs_compact_900/2_5_pins.def \
        "${compact_settings[@]}" --stage floorplan
    step compact900_placed python3 scripts/floorplan_check.py build/mcs_compact_900/3_2_detail.def \
        "${compact_settings[@]}" --stage placed --chains build/mcs_compact_900/reports/scan_chains.txt
    step compact900_vt_mix python3 scripts/vt_mix.py build/mcs_compact_900/3_2_detail.def
    step compact900_spare_report make compact900-spare-report-placed THREADS=$cores
    step compact900_bad_clear make compact900-bad-clear THREADS=$cores
    step compact900_power_window_bad make compact900-power-window-bad THREADS=$cores
    step compact900_function signoff_partial "$out/compact900_function.txt" signoff/mcs_compact_900.toml \
        --only lock,design,bench,coverage,mutants -j $cores --out "$out/signoff_compact900_function"
}

# release 1.7: the 4,096-group derivative's bench records and planted faults, its window, constraints, spare sites,
# placement with spares, early sign-off, floorplan checks and the equivalence of its placed netlist, and its
# function last
table4k_lane() {
    step table4k_bench_locked make table4k-bench-locked THREADS=$cores
    step table4k_bad_cases make table4k-bad-cases THREADS=$cores
    step table4k_window_cases make table4k-window-cases THREADS=$cores
    step table4k_power_window make table4k-power-window THREADS=$cores
    step table4k_power_window_bad make table4k-power-window-bad THREADS=$cores
    step table4k_spare_sites make table4k-spare-sites THREADS=$cores
    step table4k_place make table4k-place THREADS=$cores
    step table4k_ci_flow make table4k-ci-flow THREADS=$cores
    step table4k_early signoff_partial "$out/table4k_early.txt" signoff/mcs_4k.toml --early build/mcs_4k/3_2_detail.def \
        -j $cores --out "$out/signoff_table4k_early"
    step table4k_outline make table4k-outline THREADS=$cores
    step table4k_vt_mix python3 scripts/vt_mix.py build/mcs_4k/3_2_detail.def
    step table4k_equivalence make table4k-equiv THREADS=$cores
    step table4k_function signoff_partial "$out/table4k_function.txt" signoff/mcs_4k.toml \
        --only lock,design,bench,coverage,mutants -j $cores --out "$out/signoff_table4k_function"
}

# the lanes' cores add up to the machine's 15. A function run took 5.1 GB at -j 3 and an early run 2.3 GB, so six
# lanes at once need about 30 GB of the 47. The early runs of mcs_900, mcs_spare, mcs_compact and mcs_compact_900
# are left to make signoff, whose whole run of each judges every check of an early run on the routed layout
start_lane mcs 3 mcs_lane
start_lane grade900 3 grade900_lane
start_lane spare 2 spare_lane
start_lane lp 2 lp_lane
start_lane compact900 2 compact900_lane
start_lane table4k 3 table4k_lane
wait

# steps that read the layouts of more than one lane
lane=closing
closing_start=$SECONDS
step compact_abstract_bad python3 tests/abstract_compare_outline_test.py tests/cases/abstract_outline_base.lef \
    build/mcs/3_2_detail.def --new-def build/mcs_compact/3_2_detail.def --cases "$out/abstract_outline"
step table4k_pin_order make table4k-pin-order
step table4k_pin_order_bad make table4k-pin-order-bad
echo $((SECONDS - closing_start)) > "$results/closing.seconds"

# a lane that ended before writing its time was cut short, and counts as a failure of its own
passed=0
failed=0
failures=()
echo
for name in sources "${lanes[@]}" closing; do
    lane_passed=$(grep -c '^pass ' "$results/$name.steps" 2> /dev/null)
    lane_failed=$(grep -c '^FAIL ' "$results/$name.steps" 2> /dev/null)
    passed=$((passed + ${lane_passed:-0}))
    failed=$((failed + ${lane_failed:-0}))
    failures+=($(sed -n 's/^FAIL //p' "$results/$name.steps" 2> /dev/null))
    if [ -f "$results/$name.seconds" ]; then
        echo "lane $name: $((${lane_passed:-0} + ${lane_failed:-0})) steps, ${lane_failed:-0} failed, $(cat "$results/$name.seconds") s"
    else
        failed=$((failed + 1))
        failures+=("lane_$name")
        echo "lane $name: cut short after $((${lane_passed:-0} + ${lane_failed:-0})) steps"
    fi
done
if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed, $((SECONDS - ci_start)) s in all"
[ $failed -eq 0 ]
