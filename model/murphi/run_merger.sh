#!/usr/bin/env bash
# Merger pipeline model check
set -euo pipefail

out=${1:-build/model}
here=$(cd "$(dirname "$0")" && pwd)
model=$here/merger.m
threads=${MODEL_THREADS:-2}
mkdir -p "$out"

for tool in rumur cc; do
    if ! command -v "$tool" > /dev/null; then
        echo "run_merger: $tool not found" >&2
        exit 1
    fi
done

# build one verifier, broken variant as argument
build() {
    local variant=$1
    local name=merger_broken$variant
    sed -e "s/^  BROKEN: 0;/  BROKEN: $variant;/" "$model" > "$out/$name.m"
    if ! grep -q "^  BROKEN: $variant;" "$out/$name.m"; then
        echo "run_merger: cannot set BROKEN to $variant" >&2
        exit 1
    fi
    rumur --threads "$threads" --pack-state off --output "$out/$name.c" "$out/$name.m"
    cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
}

# run the correct model
echo "run_merger: building the model in $out"
build 0
echo "run_merger: checking the model (about 3 minutes on 2 threads)"
start=$(date +%s)
if ! "$out/merger_broken0" > "$out/merger_broken0.log" 2>&1; then
    tail -n 40 "$out/merger_broken0.log"
    echo "run_merger: FAIL, the model has an error (log in $out/merger_broken0.log)"
    exit 1
fi
if ! grep -q "No error found" "$out/merger_broken0.log"; then
    echo "run_merger: FAIL, no verdict in $out/merger_broken0.log"
    exit 1
fi
grep "states, .* rules fired" "$out/merger_broken0.log"
echo "run_merger: model passed in $(( $(date +%s) - start )) s"

# require each known fault to be found
for variant in 1 2; do
    echo "run_merger: checking broken variant $variant, which must fail"
    build "$variant"
    if "$out/merger_broken$variant" > "$out/merger_broken$variant.log" 2>&1; then
        echo "run_merger: FAIL, broken variant $variant passed"
        exit 1
    fi
    if ! grep -q "error(s) found" "$out/merger_broken$variant.log"; then
        echo "run_merger: FAIL, broken variant $variant stopped without a verdict"
        exit 1
    fi
    grep -m1 -A2 "The following is the error trace" "$out/merger_broken$variant.log" | tail -n 1
done

echo "run_merger: PASS"
