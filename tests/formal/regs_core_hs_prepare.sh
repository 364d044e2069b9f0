#!/bin/sh
# Formal copies of the tsu_l4p_lp_hs core register block and of its mutant 8
# Usage: regs_core_hs_prepare.sh HS_REGS_CORE_SV B0_RTL_FOLDER; the copies land in the current folder.
set -e
hs=$1
released=$2
test -f "$hs"
test -f "$released/tsu_regs_core.sv"

# copy the released block, its package and its clock gate
cp "$released/tsu_regs_core.sv" "$released/tsu_pkg.sv" "$released/tsu_clock_gate.sv" .

# rename the rewritten block so both copies can sit in one design
grep -q '^module tsu_regs_core (' "$hs" || { echo "prepare: module tsu_regs_core not found in $hs" >&2; exit 1; }
sed 's/^module tsu_regs_core (/module tsu_regs_core_hs (/' "$hs" > tsu_regs_core_hs.sv

# apply mutant 8: the all-ones test of a byte without carry in, line 126, stuck at 0
sed "126s/count\[8 \* part +: 8\] == 8'hFF/1'b0/" tsu_regs_core_hs.sv > tsu_regs_core_hs_mutant.sv
if cmp -s tsu_regs_core_hs.sv tsu_regs_core_hs_mutant.sv; then
  echo "prepare: mutant 8 changed nothing, line 126 of $hs no longer holds the all-ones test" >&2
  exit 1
fi
test "$(diff tsu_regs_core_hs.sv tsu_regs_core_hs_mutant.sv | grep -c '^>')" -eq 1

echo "prepare: wrote tsu_regs_core_hs.sv and tsu_regs_core_hs_mutant.sv"
diff tsu_regs_core_hs.sv tsu_regs_core_hs_mutant.sv || true
