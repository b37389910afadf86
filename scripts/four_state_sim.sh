#!/usr/bin/env bash
# Four-state simulation in Icarus Verilog
set -uo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
out="${1:-$root/build/checks/four_state}"
rtl_root="${FOUR_STATE_RTL_ROOT:-$root}"
cycles="${FOUR_STATE_CYCLES:-2000}"
limit="${FOUR_STATE_TIMEOUT:-900}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
platform="$FLOW_HOME/platforms/ihp-sg13g2/lib"

fail() {
    echo "four_state: FAIL, $*"
    exit 1
}

for tool in iverilog vvp yosys python3; do
    command -v "$tool" > /dev/null || fail "no $tool"
done
mkdir -p "$out" || fail "cannot make $out"

# Split design.json's files into the engine's and the top's
# The package, the SRAM wrappers and the clock gate serve both levels.
mapfile -t engine_files < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' \
    "$root/designs/cfar_engine.json")
mapfile -t top_files < <(python3 -c '
import json, os, sys
engine = set(json.load(open(sys.argv[2]))["files"])
for name in json.load(open(sys.argv[1]))["files"]:
    base = os.path.basename(name)
    if name not in engine or not (base.startswith("engine_") or base == "cfar_engine.sv"):
        print(name)
' "$root/design.json" "$root/designs/cfar_engine.json")
[[ ${#engine_files[@]} -gt 0 && ${#top_files[@]} -gt 0 ]] || fail "cannot read the file lists"
for file in "${engine_files[@]}" "${top_files[@]}"; do
    [[ -f "$rtl_root/$file" ]] || fail "missing $rtl_root/$file"
done

# Elaborate the engine with Yosys first
# Icarus 13 stops on two constructs of the engine's RTL: the named
# assignment pattern of a packed struct in cfar_engine.sv ("syntax error in
# continuous assignment") and a member select of an unpacked array of structs
# inside a generate loop in engine_vpass.sv (an internal assertion in
# elab_expr.cc). The engine is therefore read by read_slang and written back
# as flat Verilog of word-level cells, never mapped to gates, so its
# registers and X propagation stay at RTL level. Its if statements become ?:
# operators, which merge an unknown select where the RTL would take the
# else branch, so the engine is judged more strictly than its RTL.
echo "four_state: elaborating cfar_engine (${#engine_files[@]} files) with Yosys"
engine_sources=()
for file in "${engine_files[@]}"; do
    engine_sources+=("$rtl_root/$file")
done
timeout "$limit" yosys -q -l "$out/engine_elab.log" -p "
    read_liberty -lib $platform/sg13g2_stdcell_typ_1p20V_25C.lib
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
    read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
    read_slang -DFUNCTIONAL ${engine_sources[*]} --top cfar_engine
    hierarchy -top cfar_engine
    proc
    opt_clean
    bmuxmap
    demuxmap
    bwmuxmap
    write_verilog -noattr $out/cfar_engine_elab.v" > /dev/null \
    || fail "Yosys could not elaborate the engine, see $out/engine_elab.log"

# Compile the top's RTL, the elaborated engine and the kit's models
kit_models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
top_sources=()
for file in "${top_files[@]}"; do
    top_sources+=("$rtl_root/$file")
done
echo "four_state: compiling ${#top_sources[@]} RTL files, the engine and the kit's models with Icarus"
# The kit's cell models have edge-sensitive ifnone paths, which Icarus skips
# with a warning. The clock gate is the only cell in the RTL.
if ! timeout "$limit" iverilog -g2012 -DFUNCTIONAL -o "$out/four_state.vvp" -s four_state_tb \
        "${kit_models[@]}" "${top_sources[@]}" "$out/cfar_engine_elab.v" "$root/tests/four_state_tb.sv" \
        > "$out/compile.log" 2>&1; then
    grep -v "ifnone\|constant selects" "$out/compile.log" | head -20
    fail "Icarus could not compile, see $out/compile.log"
fi

# Run
echo "four_state: running $cycles cycles after reset"
timeout "$limit" vvp -n "$out/four_state.vvp" "+cycles=$cycles" 2>&1 \
    | tee "$out/sim.log" | grep --line-buffered -E "^(four_state|ERROR)"
status=${PIPESTATUS[0]}
verdict="$(grep -E "^FOUR-STATE (PASS|FAIL)" "$out/sim.log" | tail -n 1)"
if [[ $status -ne 0 ]]; then
    fail "the simulation ended with status $status, see $out/sim.log"
fi
if [[ "$verdict" == "FOUR-STATE PASS" ]] && grep -q "^ERROR" "$out/sim.log"; then
    fail "an assertion of the RTL failed, see $out/sim.log"
fi
if [[ "$verdict" != "FOUR-STATE PASS" ]]; then
    fail "${verdict:-no verdict}, see $out/sim.log"
fi
echo "four_state: PASS"
