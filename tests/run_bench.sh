#!/usr/bin/env bash
# Build and run the testbenches of both levels
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
cd "$root"
filter="${1:-}"
threads="${BENCH_THREADS:-2}"

kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
kit_models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

# Build one design's bench and run each of its runs
run_design() {
    local design="$1"
    local build="$2"
    local rtl bench runs top period file start entry name log arguments begin status seconds last verdict figure
    local passed=0
    local failed=0
    local total_time=0

    # Read the RTL, bench files and runs from the design file
    mapfile -t rtl < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design")
    mapfile -t bench < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["bench"]["files"]]' "$design")
    mapfile -t runs < <(python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design")
    top="$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")"
    period="$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")"

    for file in "${rtl[@]}" "${bench[@]}" "${kit_models[@]}"; do
        if [[ ! -f "$file" ]]; then
            echo "missing source: $file"
            return 1
        fi
    done

    # Build
    echo "Building $top with Verilator into ${build#$root/} (${#rtl[@]} RTL files, ${#bench[@]} bench files)"
    mkdir -p "$build"
    start=$(date +%s)
    if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique \
            --top-module "$top" -Mdir "$build/obj" -o "$top" \
            "${kit_models[@]}" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
        grep -E '%Error' "$build/build.log" | head -20 || true
        echo "build failed, see ${build#$root/}/build.log"
        return 1
    fi
    echo "Built in $(( $(date +%s) - start )) s"

    # Run each entry from the project root
    for entry in "${runs[@]}"; do
        if [[ -n "$filter" && "$entry" != *"$filter"* ]]; then
            continue
        fi
        name="$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')"
        log="$build/${name//[^A-Za-z0-9_.,=-]/_}.log"
        read -r -a arguments <<< "$entry"
        begin=$(date +%s.%N)
        set +e
        "$build/obj/$top" "${arguments[@]}" "+period_ns=$period" > "$log" 2>&1
        status=$?
        set -e
        seconds=$(echo "$(date +%s.%N) - $begin" | bc)
        total_time=$(echo "$total_time + $seconds" | bc)
        last="$(grep -v '^- ' "$log" | tail -n 1)"
        if [[ $status -eq 0 && "$last" == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' "$log"; then
            passed=$((passed + 1))
            verdict="pass"
        else
            failed=$((failed + 1))
            verdict="FAIL"
        fi
        figure="$(grep -m1 '^FIGURE' "$log" || true)"
        printf '%-40s %-4s %6.2f s  %s\n' "$name" "$verdict" "$seconds" "$figure"
        if [[ "$verdict" == "FAIL" ]]; then
            grep -E '^ERROR|Assertion|%Error' "$log" | head -5 | sed 's/^/    /' || true
        fi
    done
    printf 'Run time %.2f s in all\n' "$total_time"
    echo "$passed passed, $failed failed"
    [[ $failed -eq 0 ]]
}

# Run the top's bench and the engine's own, or the one that DESIGN_JSON names
result=0
if [[ -n "${DESIGN_JSON:-}" ]]; then
    run_design "$DESIGN_JSON" "${BENCH_BUILD:-$root/build/bench}" || result=1
else
    run_design design.json "$root/build/bench" || result=1
    run_design designs/cfar_engine.json "$root/build/bench_engine" || result=1
fi
exit $result
