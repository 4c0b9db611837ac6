#!/usr/bin/env bash
# Equivalence of a mutant with the RTL

set -euo pipefail
patch_file=$(realpath "$1")
out=$2
threads=${3:-3}
budget=${4:-1800}
views=${BUILD:-build/flow}/views
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram=sky130_sram_2kbyte_1rw1r_32x512_8
repository=$(pwd)

# Work in the real folder, with the inputs one folder below
rm -rf "$out"
mkdir -p "$out/inputs" "$out/views" "$out/source" "$out/synth"
out=$(realpath "$out")
cp "$views/$sram.lib" "$views/$sram.lef" "$out/views/"

# Apply the mutation to a copy of the sources
echo "mutant: $(basename "$patch_file") on a copy of the RTL"
cp -r rtl constraints design.json "$out/source/"
patch -p1 -d "$out/source" < "$patch_file" > "$out/patch.log" || { cat "$out/patch.log"; exit 1; }

# Synthesize the mutant as the flow does
source "$repository/tools/equiv_job.sh"
echo "mutant: synthesis"
synthesize_copy "$out" "$out/source" "$threads"

# Write the reference of the original RTL
echo "mutant: reference of $top from the original RTL"
write_reference "$out" "$repository"

# Compare the outputs from reset, with registers free
# The mutation may make registers constant, which synthesis then removes, so registers are not paired.
# Both resets are held for 8 clk cycles, the shortest reset that the specification allows.
# Datapath registers have no reset and hold what they powered up with until valid data reaches them, so
# their start values are taken as chosen after the reset; without that the proof found no relation.
write_job "$out" "$threads" "$budget" "'inputs/stages', 'inputs/hints'" "mode: reset
registers: free
reset: {rst_n: 0, axi_rst_n: 0}
reset_cycles: 8
unset_registers: chosen_after_reset
report_json: report.json"

# Prove
status=0
prove_job "$out" mutant || status=$?
if [ $status -ne 0 ]; then
  echo "mutant: FAIL (exit $status), $(basename "$patch_file") is not proved equal to the RTL"
  exit 1
fi
echo "mutant: PASS, $(basename "$patch_file") changes no output from reset"
