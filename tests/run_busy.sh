#!/usr/bin/env bash
# STATUS busy check of the top in Verilator
set -uo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
cd "$root"
build="${BUSY_BUILD:-$root/build/busy_status}"
threads="${BUSY_THREADS:-2}"
limit="${BUSY_TIMEOUT:-900}"
merger="${BUSY_MERGER:-$root/rtl/merger.sv}"
models="${BUSY_MODELS:-}"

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

usage() {
    echo "usage: $0 [--bad]"
    exit 2
}

# Build the test with one copy of merger.sv and run it
# Returns 0 on PASS, 1 on FAIL from the test's own checks, 2 if it could not run.
run_test() {
    local name="$1" source="$2" out="$3"
    local rtl=() bench=() file status verdict start
    mkdir -p "$out" || return 2

    # Take the RTL and the bench models from the design file, less the bench top
    mapfile -t rtl < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' design.json)
    mapfile -t bench < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["bench"]["files"] if not f.endswith("angle_cfar_tb.sv")]' design.json)
    if [[ ${#rtl[@]} -eq 0 || ${#bench[@]} -eq 0 ]]; then
        echo "busy_status: no RTL or bench files in design.json"
        return 2
    fi
    for index in "${!rtl[@]}"; do
        if [[ "${rtl[$index]}" == "rtl/merger.sv" ]]; then
            rtl[$index]="$source"
        fi
    done

    # Take the models from BUSY_MODELS instead, where it names a folder
    if [[ -n "$models" ]]; then
        for index in "${!bench[@]}"; do
            bench[$index]="$models/$(basename "${bench[$index]}")"
        done
    fi
    for file in "${kit_models[@]}" "${rtl[@]}" "${bench[@]}" tests/busy_tb.sv tests/cases/spectra.hex; do
        if [[ ! -f "$file" ]]; then
            echo "busy_status: missing $file (make busy-status makes the bench models)"
            return 2
        fi
    done

    echo "busy_status: building $name with Verilator into ${out#$root/}"
    start=$(date +%s)
    if ! timeout "$limit" verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique \
            --top-module busy_tb -Mdir "$out/obj" -o busy_tb \
            "${kit_models[@]}" "${rtl[@]}" "${bench[@]}" tests/busy_tb.sv > "$out/build.log" 2>&1; then
        grep -E '%Error' "$out/build.log" | head -20
        echo "busy_status: Verilator could not build $name, see ${out#$root/}/build.log"
        return 2
    fi
    echo "busy_status: built in $(( $(date +%s) - start )) s, running $name"
    timeout "$limit" "$out/obj/busy_tb" 2>&1 | tee "$out/sim.log" | grep --line-buffered -E "^(busy_status|ERROR|BUSY STATUS)"
    status=${PIPESTATUS[0]}
    verdict="$(grep -E "^BUSY STATUS (PASS|FAIL)" "$out/sim.log" | tail -n 1)"
    if [[ $status -eq 0 && "$verdict" == "BUSY STATUS PASS" ]] && ! grep -qE "^ERROR|%Error" "$out/sim.log"; then
        return 0
    fi
    if [[ $status -eq 0 && "$verdict" == "BUSY STATUS FAIL" ]] && grep -q "^ERROR" "$out/sim.log"; then
        return 1
    fi
    echo "busy_status: $name ended with status $status and no verdict, see ${out#$root/}/sim.log"
    return 2
}

command -v verilator > /dev/null || { echo "busy_status: FAIL, no verilator"; exit 1; }
[[ -f "$merger" ]] || { echo "busy_status: FAIL, missing $merger"; exit 1; }

# Good run on the RTL as it stands, or with the merger that BUSY_MERGER names
if [[ $# -eq 0 ]]; then
    run_test "$(basename "$merger")" "$merger" "$build"
    case $? in
        0) echo "busy_status: PASS"; exit 0 ;;
        1) echo "busy_status: FAIL, see ${build#$root/}/sim.log"; exit 1 ;;
        *) echo "busy_status: FAIL, the test could not run"; exit 1 ;;
    esac
fi

# Bad run, in which busy follows the slot pointers alone and must fail
[[ "$1" == "--bad" && $# -eq 1 ]] || usage
mkdir -p "$build" || exit 1
copy="$build/merger.sv"
cp "$merger" "$copy" || exit 1
sed -i "s/busy <= head_next != tail_next || credit_next != 3'd0;/busy <= head_next != tail_next;/" "$copy"
if cmp -s "$merger" "$copy"; then
    echo "busy_status: the mutation did not apply to ${merger#$root/}"
    echo "busy_status: bad run FAIL"
    exit 1
fi
sed -i "1i // Mutation of ${merger#$root/} made by tests/run_busy.sh: busy without the records in the output" "$copy"
echo "busy_status: mutation:"
diff "$merger" "$copy" | grep '^[<>]' | grep -v "// Mutation" | sed 's/^/    /'
run_test "mutated merger.sv" "$copy" "$build"
case $? in
    1) echo "busy_status: the mutated merger failed as it must"; echo "busy_status: bad run PASS"; exit 0 ;;
    0) echo "busy_status: the mutated merger passed, so the test missed it"; echo "busy_status: bad run FAIL"; exit 1 ;;
    *) echo "busy_status: the mutated merger could not run"; echo "busy_status: bad run FAIL"; exit 1 ;;
esac
