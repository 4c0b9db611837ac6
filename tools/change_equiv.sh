#!/usr/bin/env bash
# Equivalence of the RTL with an earlier commit's RTL

set -euo pipefail
commit=$1
out=$2
threads=${3:-3}
budget=${4:-1800}
sources=$(realpath "${5:-.}")
unit=${UNIT:-}
views=${BUILD:-build/flow}/views
sram=sky130_sram_2kbyte_1rw1r_32x512_8
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
repository=$(pwd)
revision=$(git rev-parse --short "$commit^{commit}")
if [ -n "$unit" ] && [ "$unit" != recon ]; then
  echo "change: no unit check for $unit (recon is the only one)"
  exit 1
fi

# Work in the real folder, with the inputs one folder below
rm -rf "$out"
mkdir -p "$out/inputs" "$out/views" "$out/reference" "$out/source" "$out/synth"
out=$(realpath "$out")
cp "$views/$sram.lib" "$views/$sram.lef" "$out/views/"

# Export the reference commit's sources
echo "change: reference from commit $revision"
git archive "$revision" rtl design.json | tar -x -C "$out/reference"
cp -r "$sources/rtl" "$sources/constraints" "$sources/design.json" "$out/source/"

# Wrap the reconstruction unit for a check of its own
# The shrinkage takes the aligned stream only with its valid, and the first reads after a reset show
# entries from before it, so the wrapper shows the stream from the read after the lookahead's on.
if [ "$unit" = recon ]; then
  echo "change: reconstruction unit alone, the aligned stream shown only where the shrinkage takes it"
  for folder in "$out/reference" "$out/source"; do
    mkdir -p "$folder/check"
    cat > "$folder/check/recon_check.sv" <<'SV'
// Reconstruction unit under check

module recon_check
  import dmr_pkg::*;
(
  input  logic clk_rec,
  input  logic clk_out,
  input  logic rst_n,
  input  logic bypass,
  input  logic sb_valid,
  input  tag_t sb_tag,
  input  logic [1:0][17:0] sb_ll2,
  input  logic [1:0][2:0][13:0] sb_d1,
  input  logic [1:0][2:0][17:0] sb_d2,
  output logic al_valid,
  output tag_t al_tag,
  output logic [1:0][17:0] al_ll2,
  output logic [1:0][2:0][13:0] al_d1,
  output logic [1:0][2:0][17:0] al_d2,
  input  logic sh_valid,
  input  tag_t sh_tag,
  input  logic [1:0][17:0] sh_ll2,
  input  logic [1:0][2:0][13:0] sh_d1,
  input  logic [1:0][2:0][17:0] sh_d2,
  input  logic [1:0] sh_hit,
  input  logic ytap_valid,
  input  tag_t ytap_tag,
  input  logic [19:0] ytap_x3,
  output logic vout_valid,
  output logic [19:0] vout_data,
  output logic vout_sof,
  output logic vout_eol,
  output logic vout_eof,
  output logic [1:0] vout_hit
);

  localparam int LOOKAHEAD = 4;

  logic [2:0] reads;
  logic shown;
  logic [1:0][17:0] ll2;
  logic [1:0][2:0][13:0] d1;
  logic [1:0][2:0][17:0] d2;

  dmr_recon #(
    .CLS_WINDOW (4 * LOOKAHEAD)
  ) u_recon (
    .clk_rec    (clk_rec),
    .clk_out    (clk_out),
    .rst_n      (rst_n),
    .bypass     (bypass),
    .sb_valid   (sb_valid),
    .sb_tag     (sb_tag),
    .sb_ll2     (sb_ll2),
    .sb_d1      (sb_d1),
    .sb_d2      (sb_d2),
    .al_valid   (al_valid),
    .al_tag     (al_tag),
    .al_ll2     (ll2),
    .al_d1      (d1),
    .al_d2      (d2),
    .sh_valid   (sh_valid),
    .sh_tag     (sh_tag),
    .sh_ll2     (sh_ll2),
    .sh_d1      (sh_d1),
    .sh_d2      (sh_d2),
    .sh_hit     (sh_hit),
    .ytap_valid (ytap_valid),
    .ytap_tag   (ytap_tag),
    .ytap_x3    (ytap_x3),
    .vout_valid (vout_valid),
    .vout_data  (vout_data),
    .vout_sof   (vout_sof),
    .vout_eol   (vout_eol),
    .vout_eof   (vout_eof),
    .vout_hit   (vout_hit)
  );

  // Count the reads after a reset
  always_ff @(posedge clk_rec or negedge rst_n) begin
    if (!rst_n) begin
      reads <= '0;
    end else if (al_valid && reads != 3'(LOOKAHEAD)) begin
      reads <= reads + 3'd1;
    end
  end

  // Show the aligned stream where it is taken
  assign shown = al_valid && reads == 3'(LOOKAHEAD);
  assign al_ll2 = shown ? ll2 : '0;
  assign al_d1 = shown ? d1 : '0;
  assign al_d2 = shown ? d2 : '0;

endmodule
SV
    # Tie the scan enable where the unit has one; the reference's unit predates it
    if grep -q 'input  logic scan_en' "$folder/rtl/dmr_recon.sv"; then
      sed -i 's/^    \.rst_n      (rst_n),$/&\n    .scan_en    (1'"'"'b0),/' "$folder/check/recon_check.sv"
    fi
    python3 - "$folder/design.json" <<'PY'
import json, sys
design = json.load(open(sys.argv[1]))
design["top"] = "recon_check"
design["files"] = [name for name in design["files"] if name != "rtl/dmr_top.sv"] + ["check/recon_check.sv"]
json.dump(design, open(sys.argv[1], "w"), indent=2)
PY
  done
fi

# Synthesize a copy of the changed sources as the flow does
echo "change: synthesis of the sources in $sources"
(cd "$out/source" && gatesyn "$repository/tools/synth.tcl" design.json "$out/synth" "$threads") > "$out/synth.log" 2>&1 \
  || { tail -20 "$out/synth.log"; exit 1; }
grep 'synthesis:' "$out/synth.log" | tail -1
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$out/source/design.json")
cp "$out/synth/$top.v" "$out/inputs/net.v"
cp -r "$out/synth/stages" "$out/synth/hints" "$out/inputs/"

# Write the reference of the commit's RTL
echo "change: reference of $top"
files=$(cd "$out/reference" && python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
(cd "$out/reference" && gatesyn ref --top "$top" --lib "$cells" --lib "$out/views/$sram.lib" \
  --findings "$out/inputs/findings.txt" -o "$out/inputs/ref.v" $files) > "$out/ref.log" 2>&1 || { tail -20 "$out/ref.log"; exit 1; }
cp "$cells" "$out/inputs/cells.lib"
cp "$views/$sram.lib" "$out/inputs/sram.lib"

# Compare the outputs from reset, with registers free
# A change may add, drop or move registers, so registers are not paired. Both resets are held for the
# 8 clk cycles that the specification allows as the shortest, and datapath registers without a reset take
# any start value after it, as in the mutant proofs.
source "$repository/tools/equiv_job.sh"
write_job "$out" "$threads" "$budget" "'inputs/stages', 'inputs/hints'" "mode: reset
registers: free
reset: {rst_n: 0$([ -z "$unit" ] && echo ', axi_rst_n: 0')}
reset_cycles: 8
unset_registers: chosen_after_reset
report_json: report.json"

# Take the unit's own clocks, which have no scan inputs
if [ -n "$unit" ]; then
  sed -i -e "s/^clock: .*/clock: ['clk_rec', 'clk_out']/" -e '/^constants: /d' "$out/job.yaml"
fi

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
