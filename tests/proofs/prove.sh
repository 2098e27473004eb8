#!/bin/bash
# Runs each proof, which must pass, and its spoiled task, which must fail.
set -euo pipefail

mkdir -p build/proofs

# the staging macro wrapper with port A's read enable held high
sed 's/^module stage_sram (/module stage_sram_read_always (/; s/a_ren <= a_enable \&\& !a_write;/a_ren <= 1'"'"'b1;/' \
    rtl/stage_sram.sv >build/proofs/stage_sram_read_always.sv
grep -q "a_ren <= 1'b1;" build/proofs/stage_sram_read_always.sv

# dma_merge without its one concurrent assertion, whose \$onehot0 the proofs' reader does not take
sed '/assert property (@(posedge clk_sys) disable iff (!rst_n)/{N;d}' rtl/dma_merge.sv >build/proofs/dma_merge_plain.sv
! grep -q "assert" build/proofs/dma_merge_plain.sv

for proof in wrap_bit test_enable read_enable idle_clamp merge_select; do
    rm -rf "build/proofs/$proof" "build/proofs/${proof}_spoiled"
    sby -f -d "build/proofs/$proof" "tests/proofs/$proof.sby" proof >/dev/null
    echo "$proof: proved"
    if sby -f -d "build/proofs/${proof}_spoiled" "tests/proofs/$proof.sby" spoiled >/dev/null; then
        echo "$proof: the spoiled run passed" >&2
        exit 1
    fi
    echo "$proof: the spoiled run fails"
done
