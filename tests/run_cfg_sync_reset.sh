#!/usr/bin/env bash
# Reset checks of cfg_sync in Icarus Verilog
set -uo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
build="${CFG_SYNC_BUILD:-$root/build/cfg_sync_reset}"
seed="${CFG_SYNC_SEED:-1}"
rounds="${CFG_SYNC_ROUNDS:-12}"
source_file="${CFG_SYNC_SOURCE:-$root/rtl/cfg_sync.sv}"
limit="${CFG_SYNC_TIMEOUT:-120}"
read -r -a extra <<< "${CFG_SYNC_PLUSARGS:-}"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mutations=(status_hold_every_cycle config_hold_every_cycle config_hold_reset status_hold_reset
           config_snapshot_in_reset config_request_kept_in_reset status_reset_by_frst status_copy_cleared_by_frst)

usage() {
    local names
    names="$(IFS='|'; echo "${mutations[*]}")"
    echo "usage: $0 [--bad [$names]]"
    exit 2
}

# Compile and run one copy of cfg_sync
# Returns 0 on PASS, 1 on FAIL from the bench's own checks, 2 if it could not run.
run_bench() {
    local name="$1" source="$2" out="$3"
    local status verdict
    mkdir -p "$out" || return 2
    echo "cfg_sync_reset: compiling $name with Icarus into ${out#$root/}"
    if ! timeout "$limit" iverilog -g2012 -DFUNCTIONAL -o "$out/cfg_sync_reset.vvp" -s cfg_sync_reset_tb \
            "$kit/sg13g2_udp.v" "$kit/sg13g2_stdcell.v" "$root/rtl/sync_bit.sv" "$root/rtl/clock_gate.sv" \
            "$source" "$root/tests/cfg_sync_reset_tb.sv" > "$out/compile.log" 2>&1; then
        grep -v "ifnone" "$out/compile.log" | head -20
        echo "cfg_sync_reset: Icarus could not compile $name, see ${out#$root/}/compile.log"
        return 2
    fi
    echo "cfg_sync_reset: running $name, seed $seed, $rounds rounds"
    timeout "$limit" vvp -n "$out/cfg_sync_reset.vvp" "+seed=$seed" "+rounds=$rounds" "${extra[@]}" 2>&1 \
        | tee "$out/sim.log" | grep --line-buffered -E "^(cfg_sync_reset|ERROR|CFG_SYNC)"
    status=${PIPESTATUS[0]}
    verdict="$(grep -E "^CFG_SYNC RESET (PASS|FAIL)" "$out/sim.log" | tail -n 1)"
    if [[ $status -eq 0 && "$verdict" == "CFG_SYNC RESET PASS"* ]] && ! grep -q "^ERROR" "$out/sim.log"; then
        return 0
    fi
    if [[ $status -eq 1 && "$verdict" == "CFG_SYNC RESET FAIL"* ]]; then
        return 1
    fi
    echo "cfg_sync_reset: $name ended with status $status and no verdict, see ${out#$root/}/sim.log"
    return 2
}

# Copy cfg_sync.sv with one mutation, and make sure that the text changed
mutate() {
    local name="$1" target="$2"
    cp "$root/rtl/cfg_sync.sv" "$target" || return 1
    case "$name" in
        status_hold_every_cycle)
            sed -i "s/\.enable      (status_start),/.enable      (1'b1),/" "$target" ;;
        config_hold_every_cycle)
            sed -i "s/\.enable      (config_start),/.enable      (1'b1),/" "$target" ;;
        config_hold_reset)
            sed -i -e "s/always_ff @(posedge config_hold_clk) begin/always_ff @(posedge config_hold_clk or negedge frst_n) begin/" \
                   -e "s/config_hold <= {\(.*\)};/config_hold <= frst_n ? {\1} : '0;/" "$target" ;;
        status_hold_reset)
            sed -i -e "s/always_ff @(posedge status_hold_clk) begin/always_ff @(posedge status_hold_clk or negedge rst_n) begin/" \
                   -e "s/status_hold <= {\(.*\)};/status_hold <= rst_n ? {\1} : '0;/" "$target" ;;
        config_snapshot_in_reset)
            sed -i -e "s/fabric_settle\[1\] && core_alive_seen && /fabric_settle[1] \&\& /" \
                   -e "/end else if (!core_alive_seen) begin/{N;d}" "$target" ;;
        config_request_kept_in_reset)
            sed -i -e "/end else if (!core_alive_seen) begin/{N;d}" "$target" ;;
        status_reset_by_frst)
            sed -i -e "/u_status_request_sync (/,/);/s/\.rst_n (1'b1)/.rst_n (frst_n)/" \
                   -e "/u_core_alive_sync (/,/);/s/\.rst_n (rst_n)/.rst_n (frst_n)/" \
                   -e "s/always_ff @(posedge fclk) begin/always_ff @(posedge fclk or negedge frst_n) begin/" \
                   -e "s/^\( *\)if (!core_alive_seen) begin/\1if (!frst_n || !core_alive_seen) begin/" "$target" ;;
        status_copy_cleared_by_frst)
            sed -i -e "/always_ff @(posedge fclk) begin/{N;N;/status_copy <= '0;/{s/(posedge fclk)/(posedge fclk or negedge frst_n)/;s/if (!core_alive_seen)/if (!frst_n || !core_alive_seen)/}}" \
                "$target" ;;
        *)
            return 1 ;;
    esac
    cmp -s "$root/rtl/cfg_sync.sv" "$target" && return 1
    sed -i "1i // Mutation $name of rtl/cfg_sync.sv, made by tests/run_cfg_sync_reset.sh" "$target"
}

for tool in iverilog vvp; do
    command -v "$tool" > /dev/null || { echo "cfg_sync_reset: FAIL, no $tool"; exit 1; }
done
for file in "$kit/sg13g2_udp.v" "$kit/sg13g2_stdcell.v" "$root/rtl/cfg_sync.sv" "$source_file"; do
    [[ -f "$file" ]] || { echo "cfg_sync_reset: FAIL, missing $file"; exit 1; }
done

# Good run on the RTL as it stands, or on the copy that CFG_SYNC_SOURCE names
if [[ $# -eq 0 ]]; then
    run_bench "$(basename "$source_file")" "$source_file" "$build/good"
    case $? in
        0) echo "cfg_sync_reset: PASS"; exit 0 ;;
        1) echo "cfg_sync_reset: FAIL, see ${build#$root/}/good/sim.log"; exit 1 ;;
        *) echo "cfg_sync_reset: FAIL, the bench could not run"; exit 1 ;;
    esac
fi

# Bad runs, in which every mutation must make the bench fail on its own checks
[[ "$1" == "--bad" && $# -le 2 ]] || usage
selected=("${mutations[@]}")
if [[ $# -eq 2 ]]; then
    selected=("$2")
fi
missed=0
for name in "${selected[@]}"; do
    out="$build/bad_$name"
    mkdir -p "$out"
    if ! mutate "$name" "$out/cfg_sync.sv"; then
        echo "cfg_sync_reset: mutation $name did not apply to rtl/cfg_sync.sv"
        missed=$((missed + 1))
        continue
    fi
    echo "cfg_sync_reset: mutation $name:"
    diff "$root/rtl/cfg_sync.sv" "$out/cfg_sync.sv" | grep '^[<>]' | grep -v "// Mutation" | sed 's/^/    /'
    run_bench "$name" "$out/cfg_sync.sv" "$out"
    case $? in
        1) echo "cfg_sync_reset: $name failed as it must" ;;
        0) echo "cfg_sync_reset: $name passed, so the bench missed it"; missed=$((missed + 1)) ;;
        *) echo "cfg_sync_reset: $name could not run"; missed=$((missed + 1)) ;;
    esac
done
if [[ $missed -ne 0 ]]; then
    echo "cfg_sync_reset: bad runs FAIL, $missed of ${#selected[@]} mutations not caught"
    exit 1
fi
echo "cfg_sync_reset: bad runs PASS, all ${#selected[@]} mutations caught"
