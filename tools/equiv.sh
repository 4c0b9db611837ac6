#!/usr/bin/env bash
# Equivalence of a netlist with the RTL

set -euo pipefail
netlist=$1
out=$2
threads=${3:-8}
# EQUIV_DESIGN names another design file, such as a patched copy's, and EQUIV_SYNTH the synthesis folder
# whose stages and hints help the proof.
design=${EQUIV_DESIGN:-design.json}
synth=${EQUIV_SYNTH:-build/flow/synth}
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design")
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram=build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib

# Work in the real folder, with the inputs one folder below
rm -rf "$out"
mkdir -p "$out/inputs"
out=$(realpath "$out")
echo "equiv: reference of $top from the RTL"
gatesyn ref --top "$top" --lib "$cells" --lib "$sram" --remove-port scan_out \
  --findings "$out/inputs/findings.txt" -o "$out/inputs/ref.v" $files > "$out/ref.log" 2>&1 || { tail -20 "$out/ref.log"; exit 1; }

# Take the scan outputs off a copy of the netlist
echo "equiv: netlist $netlist"
python3 - "$netlist" "$out/inputs/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', lambda m: 'wire ' + (m.group(1) or '') + 'scan_out;', text)
text = re.sub(r'(module\s+\w+\s*\()([^;]*?)\);', lambda m: m.group(1) + re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', m.group(2)) + ');', text, count=1)
open(sys.argv[2], 'w').write(text)
PY
cp "$sram" "$out/inputs/sram.lib"
hints=""
for folder in $synth/stages $synth/hints; do
  if [ -d "$folder" ]; then
    cp -r "$folder" "$out/inputs/$(basename $folder)"
    hints="$hints, 'inputs/$(basename $folder)'"
  fi
done
hints=${hints#, }
cp "$cells" "$out/inputs/cells.lib"

# Write the job and prove
source tools/equiv_job.sh
write_job "$out" "$threads" 3000 "$hints" "mode: replace"
status=0
prove_job "$out" equiv || status=$?
if [ $status -ne 0 ]; then
  echo "equiv: FAIL (exit $status)"
  exit 1
fi
echo "equiv: PASS"
