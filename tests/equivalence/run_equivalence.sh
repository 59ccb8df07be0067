#!/bin/sh
# usage: run_equivalence.sh TREE WORKDIR
set -eu

tree=$(cd "$1" && pwd)
mkdir -p "$2"
workdir=$(cd "$2" && pwd)
models=${SRAM_MODEL_DIR:-$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog}

cd "$tree"
parts=$(ls rtl/band_loop.sv rtl/proj_*.sv | paste -sd ' ' -)
sed -e "s#@SRAM_MODELS@#$models/RM_IHPSG13_2P_512x32_c2_bm_bist.v $models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v#" \
    -e "s#@PROJECTOR_PARTS@#$parts#" \
    tests/equivalence/projector.eqy > "$workdir/projector.eqy"

eqy -f -j "${EQY_JOBS:-2}" -d "$workdir/projector" "$workdir/projector.eqy" > "$workdir/eqy.log" 2>&1 || true
tail -n 3 "$workdir/eqy.log"
test -e "$workdir/projector/PASS"
