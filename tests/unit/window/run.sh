#!/bin/bash
# unit test of spm_window; exits non-zero on any mismatch
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
repo=$(cd "$here/../../.." && pwd)
build=${BUILD:-$repo/build/unit_dp/window}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --x-initial unique --x-assign unique \
  --top-module tb -Mdir "$build/obj" -o tb \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$repo/rtl/spm_pkg.sv" "$repo/rtl/spm_sram_1p_256x16.sv" "$repo/rtl/spm_fft_csa_tree.sv" "$repo/rtl/spm_window.sv" \
  "$here/tb.sv" > "$build/verilator.log"

seed=${SEED:-1}
python3 "$here/golden.py" gen "$build" "$seed"
"$build/obj/tb" +dir="$build" +verilator+rand+reset+2 > "$build/sim.log"
python3 "$here/golden.py" check "$build" "$seed" "$@"
