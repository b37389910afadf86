#!/usr/bin/env bash
# Build and run the angle_cfar testbench
set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
cd "$root"
build="${BENCH_BUILD:-$root/build/bench}"
filter="${1:-}"
threads="${BENCH_THREADS:-2}"
design="${DESIGN_JSON:-design.json}"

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

# Read the RTL, bench files and runs from design.json
mapfile -t rtl < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design")
mapfile -t bench < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["bench"]["files"]]' "$design")
mapfile -t runs < <(python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design")
top="$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")"
period="$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")"

for file in "${rtl[@]}" "${bench[@]}" "${kit_models[@]}"; do
    if [[ ! -f "$file" ]]; then
        echo "missing source: $file"
        exit 1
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
    exit 1
fi
echo "Built in $(( $(date +%s) - start )) s"

# Run each entry from the project root
passed=0
failed=0
total_time=0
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
