#!/usr/bin/env bash
# ============================================================================
# run.sh : build and run the FMA vector test
# ============================================================================

set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${FMA_BUILD:-$root/build/fma}"
count="${FMA_COUNT:-200000}"
seed="${FMA_SEED:-1}"
rtl="${FMA_RTL:-$root/rtl/lane}"
model="${FMA_MODEL:-$root/model/fp32.py}"
python="${PYTHON:-python3}"

mkdir -p "$build"

# vectors
"$python" "$root/tests/fma/gen_vectors.py" --count "$count" --seed "$seed" \
    --model "$model" --out "$build/vectors.hex"

# testbench
verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module vpu_fma_tb --Mdir "$build/obj" -o vpu_fma_tb \
    "$rtl"/vpu_fma*.sv "$root/tests/fma/vpu_fma_tb.sv" > "$build/verilator.log" 2>&1 \
    || { cat "$build/verilator.log"; echo "FMA TEST FAIL: build"; exit 1; }

# run
"$build/obj/vpu_fma_tb" +vectors="$build/vectors.hex" +count="$count" +verilator+seed+"$seed" \
    | tee "$build/run.log"
grep -q "^FMA TEST PASS" "$build/run.log" || { echo "FMA TEST FAIL"; exit 1; }
