# Equivalence steps shared by equiv.sh, mutant_equiv.sh and change_equiv.sh

# Write the job file: folder, threads, budget in seconds, hints list, lines special to the job
write_job() {
  local out=$1 threads=$2 budget=$3 hints=$4 special=$5
  {
    cat <<YAML
input_paths:
  - ['inputs/ref.v', 'inputs/ref.v.boxes']
  - ['inputs/net.v', 'inputs/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['inputs/cells.lib', 'inputs/sram.lib']
golden_x: free
coarse_cells: true
clock: ['clk', 'axi_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
threads: $threads
budget_wall_s: $budget
hints: [$hints]
YAML
    printf '%s\n' "$special"
  } > "$out/job.yaml"
}

# Run the job in its folder and print the end of its log: folder, label; returns the tool's exit status
prove_job() {
  local out=$1 label=$2 status
  echo "$label: proving, at most $(sed -n 's/^budget_wall_s: //p' "$out/job.yaml") s"
  set +e
  (cd "$out" && eqcheck --config job.yaml > eqcheck.log 2>&1)
  status=$?
  set -e
  tail -15 "$out/eqcheck.log"
  return $status
}

# Synthesize the sources in a folder as the flow does: work folder, source folder, threads
# The caller sets repository and top.
synthesize_copy() {
  local out=$1 source=$2 threads=$3
  (cd "$source" && gatesyn "$repository/tools/synth.tcl" design.json "$out/synth" "$threads") > "$out/synth.log" 2>&1 \
    || { tail -20 "$out/synth.log"; return 1; }
  grep 'synthesis:' "$out/synth.log" | tail -1
  cp "$out/synth/$top.v" "$out/inputs/net.v"
  cp -r "$out/synth/stages" "$out/synth/hints" "$out/inputs/"
}

# Write the reference of the RTL in a folder, with the libraries beside it: work folder, RTL folder
# The caller sets top, cells and sram, and has copied the SRAM view into the work folder's views.
write_reference() {
  local out=$1 folder=$2 files
  files=$(cd "$folder" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
  (cd "$folder" && gatesyn ref --top "$top" --lib "$cells" --lib "$out/views/$sram.lib" \
    --findings "$out/inputs/findings.txt" -o "$out/inputs/ref.v" $files) > "$out/ref.log" 2>&1 \
    || { tail -20 "$out/ref.log"; return 1; }
  cp "$cells" "$out/inputs/cells.lib"
  cp "$out/views/$sram.lib" "$out/inputs/sram.lib"
}
