#!/bin/bash
# Equivalence of mda_lane_framing before and after the registered last-bin compare (commit 7ff5fb4).
# The earlier module comes from git; PROOF_FRAMING_NEW replaces the current one (a bad copy shows the
# proof failing). last_bin, tlast_error and bin_final differ by design in the cycle after a start
# pulse, when nothing reads them, so they are left out of the matched points.
set -euo pipefail
cd "$(dirname "$0")/.."
work=build/checks/prove_last_bin
rm -rf "$work" && mkdir -p "$work"
git show 4b54c88:rtl/mda_lane_framing.sv | sed 's/module mda_lane_framing/module framing_before/' > "$work/before.sv"
sed 's/module mda_lane_framing/module framing_after/' "${PROOF_FRAMING_NEW:-rtl/mda_lane_framing.sv}" > "$work/after.sv"
printf 'last_bin\ntlast_error\nbin_final\n' > "$work/unmatched.txt"
cat > "$work/prove.ys" <<SCRIPT
read_slang rtl/mda_pkg.sv $work/before.sv $work/after.sv --top framing_before --top framing_after
proc
opt_clean
async2sync
equiv_make -blacklist $work/unmatched.txt framing_before framing_after equivalence
hierarchy -top equivalence
equiv_simple -seq 3
equiv_induct -seq 3
equiv_status -assert
SCRIPT
if yosys -q -l "$work/prove.log" "$work/prove.ys" > /dev/null 2>&1; then
  grep -h "Of those cells" "$work/prove.log"
  echo "LAST-BIN PROOF PASS"
else
  grep -h "unproven\|ERROR" "$work/prove.log" | head -5
  echo "LAST-BIN PROOF FAIL, see $work/prove.log"
  exit 1
fi
