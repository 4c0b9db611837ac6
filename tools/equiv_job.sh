# Equivalence job shared by equiv.sh and mutant_equiv.sh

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
