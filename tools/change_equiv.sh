#!/usr/bin/env bash
# Equivalence of the RTL with an earlier commit's RTL

set -euo pipefail
commit=$1
out=$2
threads=${3:-3}
budget=${4:-1800}
sources=$(realpath "${5:-.}")
views=${BUILD:-build/flow}/views
sram=sky130_sram_2kbyte_1rw1r_32x512_8
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
repository=$(pwd)
revision=$(git rev-parse --short "$commit^{commit}")

# Work in the real folder, with the inputs one folder below
rm -rf "$out"
mkdir -p "$out/inputs" "$out/views" "$out/reference" "$out/source" "$out/synth"
out=$(realpath "$out")
cp "$views/$sram.lib" "$views/$sram.lef" "$out/views/"

# Export the reference commit's sources
echo "change: reference from commit $revision"
git archive "$revision" rtl design.json | tar -x -C "$out/reference"
cp -r "$sources/rtl" "$sources/constraints" "$sources/design.json" "$out/source/"

# Synthesize a copy of the changed sources as the flow does
source "$repository/tools/equiv_job.sh"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$out/source/design.json")
echo "change: synthesis of the sources in $sources"
synthesize_copy "$out" "$out/source" "$threads"

# Write the reference of the commit's RTL
echo "change: reference of $top"
write_reference "$out" "$out/reference"

# Compare the outputs from reset, with registers free
# A change may add, drop or move registers, so registers are not paired. Both resets are held for the
# 8 clk cycles that the specification allows as the shortest, and datapath registers without a reset take
# any start value after it, as in the mutant proofs.
# A clock edge that comes as a clear ends does not count (race: hold), because the sign-off's removal
# check holds every clear's end after that edge. The delay rings' entry gates are open in reset, so their
# flag registers see exactly such an edge when the core reset ends, and the tool's default reports it.
write_job "$out" "$threads" "$budget" "'inputs/stages', 'inputs/hints'" "mode: reset
registers: free
reset: {rst_n: 0, axi_rst_n: 0}
reset_cycles: 8
unset_registers: chosen_after_reset
race: hold
report_json: report.json"

# Prove
status=0
prove_job "$out" change || status=$?
case $status in
  0)
    echo "change: PASS, no output of $top differs from commit $revision after reset"
    ;;
  1)
    echo "change: FAIL (exit 1), an output of $top differs from commit $revision"
    ;;
  2)
    echo "change: FAIL (exit 2), undecided within $budget s, so $top is not proved"
    ;;
  *)
    echo "change: FAIL (exit $status), the prover refused the job or could not run"
    ;;
esac
exit $status
