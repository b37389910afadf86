#!/usr/bin/env bash
# Scan shift simulation through every chain
set -uo pipefail

usage="usage: scan_shift.sh OUT ENGINE_NETLIST [TOP_NETLIST]"
root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
out="${1:?$usage}"
engine="${2:?$usage}"
top="${3:-}"
seed="${SCAN_SEED:-1}"
max_length="${SCAN_MAX_LENGTH:-2048}"
limit="${SCAN_TIMEOUT:-1800}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"

fail() {
    echo "scan_shift: FAIL, $*"
    exit 1
}

for tool in iverilog vvp; do
    command -v "$tool" > /dev/null || fail "no $tool"
done
for file in "$engine" $top; do
    [[ -f "$file" ]] || fail "no netlist $file"
done
mkdir -p "$out" || fail "cannot make $out"

# Count the scan flops that the chains must hold
engine_flops=$(grep -cE '^\s*sg13g2_sdf' "$engine")
if [[ -n "$top" ]]; then
    level="angle_cfar"
    define="-DSCAN_TOP"
    copies=$(grep -cE '^\s*cfar_engine\s' "$top")
    top_flops=$(grep -cE '^\s*sg13g2_sdf' "$top")
    flops=$((top_flops + copies * engine_flops))
    netlists=("$top" "$engine")
    echo "scan_shift: $level, $top_flops scan flops of its own and $copies engines of $engine_flops"
    [[ $copies -gt 0 ]] || fail "no cfar_engine instance in $top"
else
    level="cfar_engine"
    define=""
    flops=$engine_flops
    netlists=("$engine")
    echo "scan_shift: $level, $flops scan flops"
fi
[[ $flops -gt 0 ]] || fail "no scan flop in the netlist"

# Delay each flip-flop's Q in a run-time copy of the kit's cell models
# The clock tree's buffers have no delay in these models, so a flop deeper in
# the tree is clocked a delta cycle after its neighbour has already changed
# and takes the new bit: Icarus then loses bits along a chain. 10 ps on Q
# puts every capture of an edge ahead of every change.
cells="$out/sg13g2_stdcell_q_delay.v"
sed -E '/^module sg13g2_s?df/,/^endmodule/ s/^(\s*)buf \((Q|Q_N), /\1buf #(0.01) (\2, /' \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$cells" || fail "cannot write $cells"
delayed=$(grep -c 'buf #(0.01)' "$cells")
[[ $delayed -gt 0 ]] || fail "no flip-flop output found to delay in the kit's models"

# Compile
kit_models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$cells"
)
echo "scan_shift: compiling ${netlists[*]} with Icarus"
if ! timeout "$limit" iverilog -g2012 -DFUNCTIONAL $define -o "$out/scan_shift.vvp" -s scan_shift_tb \
        "${kit_models[@]}" "${netlists[@]}" "$root/tests/scan_shift_tb.sv" > "$out/compile.log" 2>&1; then
    grep -v "ifnone" "$out/compile.log" | head -20
    fail "Icarus could not compile, see $out/compile.log"
fi

# Shift
echo "scan_shift: shifting, seed $seed, log $out/sim.log"
timeout "$limit" vvp -n "$out/scan_shift.vvp" "+flops=$flops" "+seed=$seed" "+max_length=$max_length" 2>&1 \
    | tee "$out/sim.log" | grep --line-buffered -E "^(scan_shift|ERROR)"
status=${PIPESTATUS[0]}
verdict="$(grep -E "^SCAN SHIFT (PASS|FAIL)" "$out/sim.log" | tail -n 1)"
if [[ $status -ne 0 ]]; then
    fail "the simulation ended with status $status (124 is the time-out), see $out/sim.log"
fi
if [[ "$verdict" != "SCAN SHIFT PASS" ]]; then
    fail "$level: ${verdict:-no verdict}, see $out/sim.log"
fi
echo "scan_shift: PASS $level"
