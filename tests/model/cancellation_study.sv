// Model test that cancellation removes a single preamble from the buffer at every Ec/N0.
module cancellation_study;
  import prach_model_pkg::*;

  // The reference search with its cancellation step left out. search is not
  // virtual, so the test calls it through a handle of this class.
  class uncancelled_model extends detector_model;
    function void search(int window_start, int number);
      code = code_library::get(code_number);
      records.delete();

      run_pass(0, window_start);
      for (int rank = 0; rank < found[0]; rank++)
        records.push_back(detection_record(number, 0, rank));
      records.push_back(end_record(number, 0));

      run_pass(1, window_start);
      for (int rank = 0; rank < found[1]; rank++)
        records.push_back(detection_record(number, 1, rank));
      records.push_back(end_record(number, 1));
    endfunction
  endclass

  localparam int TRIALS        = 8;
  localparam int WINDOW_START  = 64;
  localparam int HYPOTHESIS    = 20;
  localparam int SIGNATURE     = 5;
  localparam int NOISE_SIGMA   = 2048;   // 2 LSB per component
  localparam int POINTS        = 8;

  // Ec/N0 from -24 to -3 dB, chip amplitude sqrt(8 * 10^(x / 10)) in 1/1024 LSB
  localparam int EC_N0 [POINTS]     = '{-24, -21, -18, -15, -12, -9, -6, -3};
  localparam int AMPLITUDE [POINTS] = '{183, 258, 365, 515, 728, 1028, 1452, 2050};

  detector_model    model;
  uncancelled_model uncancelled;
  preamble_source   source;
  string            mode = "on";
  int               failed_checks = 0;
  real              worst_ratio = 0.0;

  initial begin
    void'($value$plusargs("cancellation=%s", mode));
    if (mode != "on" && mode != "off") begin
      $display("FAIL cancellation: +cancellation=%s, expected on or off", mode);
      $fatal(1, "unknown cancellation mode");
    end

    uncancelled = new();
    if (mode == "off")
      model = uncancelled;
    else
      model = new();
    source = new();
    model.window_length = 16;

    // TABLE HEADER
    $display("Residual energy after cancellation of one preamble, cancellation %s", mode);
    $display("Noise 2 LSB per component, window length 16, preamble on hypothesis %0d, signature %0d, %0d trials a point",
             HYPOTHESIS, SIGNATURE, TRIALS);
    $display("Amplitude is the chip amplitude in LSB. Energies are means over the trials, and neighbours 2 is the");
    $display("pass-2 energy of hypotheses %0d and %0d. Found 1 counts trials with a pass-1 record of the preamble, found 2", HYPOTHESIS - 1, HYPOTHESIS + 1);
    $display("trials with a pass-2 record on its hypothesis or either neighbour. Worst is the highest residual/floor of a trial.");
    $display("");
    $display("Ec/N0 dB  amplitude  floor 1  energy 1  found 1  floor 2  energy 2  neighbours 2  residual/floor  worst  found 2");

    for (int point = 0; point < POINTS; point++) begin
      automatic longint floor_1 = 0;
      automatic longint floor_2 = 0;
      automatic longint energy_1 = 0;
      automatic longint energy_2 = 0;
      automatic longint neighbours_2 = 0;
      automatic int found_1 = 0;
      automatic int found_2 = 0;
      automatic int trials_above_floor = 0;
      automatic real point_worst = 0.0;

      for (int trial = 0; trial < TRIALS; trial++) begin
        automatic bit record_2 = 1'b0;
        automatic real ratio;

        source.clear();
        source.seed(longint'(1000 * point + trial + 1));
        source.noise_sigma = NOISE_SIGMA;
        source.add_user(0, SIGNATURE, WINDOW_START, HYPOTHESIS, AMPLITUDE[point], trial % 16);
        for (int x = 0; x < WINDOW_START + WINDOW_CHIPS + 16; x++)
          model.write_chip(x, source.chip(x));

        if (mode == "off")
          uncancelled.search(WINDOW_START, 0);
        else
          model.search(WINDOW_START, 0);

        // Figures
        floor_1 += model.floor_level[0];
        floor_2 += model.floor_level[1];
        energy_1 += model.energy[0][HYPOTHESIS][SIGNATURE];
        energy_2 += model.energy[1][HYPOTHESIS][SIGNATURE];
        neighbours_2 += model.energy[1][HYPOTHESIS - 1][SIGNATURE] + model.energy[1][HYPOTHESIS + 1][SIGNATURE];
        if (model.reported(0, HYPOTHESIS, SIGNATURE))
          found_1++;
        for (int h = HYPOTHESIS - 1; h <= HYPOTHESIS + 1; h++)
          if (model.reported(1, h, SIGNATURE))
            record_2 = 1'b1;
        if (record_2)
          found_2++;

        // Checks of one trial
        if (!model.reported(0, HYPOTHESIS, SIGNATURE)) begin
          $error("%0d dB trial %0d: no pass-1 record of the preamble, so its cancellation is not tested", EC_N0[point], trial);
          failed_checks++;
        end
        if (model.floor_level[1] <= 0) begin
          $error("%0d dB trial %0d: pass-2 floor is %0d", EC_N0[point], trial, model.floor_level[1]);
          failed_checks++;
          continue;
        end
        ratio = real'(model.energy[1][HYPOTHESIS][SIGNATURE]) / real'(model.floor_level[1]);
        if (ratio >= 1.0)
          trials_above_floor++;
        if (ratio > point_worst)
          point_worst = ratio;
      end

      $display("%8d  %9.3f  %7d  %8d  %5d/%0d  %7d  %8d  %12d  %14.2f  %5.2f  %5d/%0d",
               EC_N0[point], real'(AMPLITUDE[point]) / 1024.0, floor_1 / TRIALS, energy_1 / TRIALS, found_1, TRIALS,
               floor_2 / TRIALS, energy_2 / TRIALS, neighbours_2 / (2 * TRIALS),
               real'(energy_2) / real'(floor_2), point_worst, found_2, TRIALS);

      // Checks of one point
      if (found_2 > 0) begin
        $error("%0d dB: %0d of %0d trials have a pass-2 record on hypotheses %0d to %0d, signature %0d",
               EC_N0[point], found_2, TRIALS, HYPOTHESIS - 1, HYPOTHESIS + 1, SIGNATURE);
        failed_checks++;
      end
      if (trials_above_floor > 0) begin
        $error("%0d dB: residual at or above the pass-2 floor in %0d of %0d trials, worst %.2f of the floor",
               EC_N0[point], trials_above_floor, TRIALS, point_worst);
        failed_checks++;
      end
      if (point_worst > worst_ratio)
        worst_ratio = point_worst;
    end

    // RESULT
    $display("");
    if (failed_checks == 0) begin
      $display("PASS cancellation: %0d points of %0d trials, no pass-2 record on hypotheses %0d to %0d, residual at most %.2f of the pass-2 floor",
               POINTS, TRIALS, HYPOTHESIS - 1, HYPOTHESIS + 1, worst_ratio);
      $finish;
    end
    $display("FAIL cancellation: %0d failed checks with cancellation %s", failed_checks, mode);
    $fatal(1, "cancellation checks failed");
  end

endmodule
