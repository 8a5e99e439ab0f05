#!/bin/bash
# ============================================================================
# bank_request_in_reset.sh : allocator that pops every bank in reset
# ============================================================================
# The allocator's pop register resets to ones, so every bank sees a pop in
# the edges after the core reset, and a_bank_quiet_after_reset must fire.
set -euo pipefail
out=$1
rm -rf "$out"
mkdir -p "$out"
cp -a rtl tb doc signoff design.json "$out"/

sed -i "s/^\(      al_pop *<= \)'0;/\1'1;/" "$out"/rtl/erb_alloc.sv
changed=$(diff rtl/erb_alloc.sv "$out"/rtl/erb_alloc.sv | grep -c '^>' || true)
if [ "$changed" != 1 ]; then
  echo "case not applied: $changed lines changed in erb_alloc.sv"
  exit 1
fi

cd "$out"
signoff run signoff/erb.toml --only bench -j 4 --out bench > bench.log 2>&1 || true
grep -h "a_bank_quiet_after_reset" bench/bench/run.test=core_reset.log
