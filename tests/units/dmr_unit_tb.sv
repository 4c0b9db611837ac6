// Classifier stream and log checks

`timescale 1ns/1ps

module dmr_unit_tb;

  import dmr_pkg::*;

  dmr_tb bench ();

  int stream_edges;
  int stream_failures;
  int log_checks;
  int log_failures;
  int since_reset;
  logic [CLASSIFIER_CYCLES-1:0] sb_history;

  // Follow the classifier's valid stream on its own clock
  // The score stream must repeat the subband stream's valid bits exactly CLASSIFIER_CYCLES edges later.
  always @(posedge bench.dut.clk_cls or negedge bench.dut.core_reset_n) begin
    if (bench.dut.core_reset_n !== 1'b1) begin
      since_reset = 0;
      sb_history = '0;
    end else begin
      if (since_reset >= CLASSIFIER_CYCLES) begin
        stream_edges++;
        if (bench.dut.cls_valid !== sb_history[CLASSIFIER_CYCLES-1]) begin
          stream_failures++;
          if (stream_failures <= 5) begin
            $display("units: cls_valid %b at %0t where the subband stream had %b %0d edges before",
                     bench.dut.cls_valid, $time, sb_history[CLASSIFIER_CYCLES-1], CLASSIFIER_CYCLES);
          end
        end
      end
      sb_history = {sb_history[CLASSIFIER_CYCLES-2:0], bench.dut.sb_valid === 1'b1};
      since_reset++;
    end
  end

  // Log conversion of the specification
  // The unit's input is the energy E shifted right by offset + 2 bits, so E is rebuilt from it first.
  function automatic int spec_level(longint unsigned energy, int offset);
    longint unsigned full_energy;
    int top;
    if (energy == 0) begin
      return 0;
    end
    full_energy = energy << (offset + 2);
    top = 0;
    while ((full_energy >> (top + 1)) != 0) begin
      top++;
    end
    return 8 * (top - 2) + int'((8 * full_energy) >> top) - 8;
  endfunction

  // Check one log unit while the clock is low
  task automatic check_log(string name, logic [31:0] energy, logic [7:0] level, int offset);
    int expected;
    if ($isunknown(energy) || bench.dut.core_reset_n !== 1'b1) begin
      return;
    end
    expected = spec_level(energy, offset);
    log_checks++;
    if (level !== 8'(expected)) begin
      log_failures++;
      if (log_failures <= 5) begin
        $display("units: %s gives level %0d for energy %0d at %0t, the specification %0d", name, level, energy, $time, expected);
      end
    end
  endtask

  // Check every log unit of the classifier
  // The offsets are those that the classifier gives each unit.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar o = 0; o < 3; o++) begin : g_orientation
      always @(negedge bench.dut.clk) begin
        check_log($sformatf("u_log_energy1[%0d][%0d]", lane, o),
                  32'(bench.dut.u_classifier.g_level_lane[lane].g_level_orientation[o].u_log_energy1.energy),
                  bench.dut.u_classifier.g_level_lane[lane].g_level_orientation[o].u_log_energy1.level, 5);
        check_log($sformatf("u_log_energy2[%0d][%0d]", lane, o),
                  32'(bench.dut.u_classifier.g_level_lane[lane].g_level_orientation[o].u_log_energy2.energy),
                  bench.dut.u_classifier.g_level_lane[lane].g_level_orientation[o].u_log_energy2.level, 1);
        check_log($sformatf("u_log_rest[%0d][%0d]", lane, o),
                  32'(bench.dut.u_classifier.g_level_lane[lane].g_level_orientation[o].u_log_rest.energy),
                  bench.dut.u_classifier.g_level_lane[lane].g_level_orientation[o].u_log_rest.level, 5);
      end
    end
  end

  // Judge the run when the bench ends it
  final begin
    $display("units: %0d classifier clock edges checked, %0d with a score valid out of step", stream_edges, stream_failures);
    $display("units: %0d log conversions checked, %0d off the specification", log_checks, log_failures);
    if (stream_edges == 0 || log_checks == 0) begin
      $display("UNITS FAIL (nothing was checked)");
    end else if (stream_failures != 0 || log_failures != 0) begin
      $display("UNITS FAIL (%0d)", stream_failures + log_failures);
    end else begin
      $display("UNITS PASS");
    end
  end

endmodule
