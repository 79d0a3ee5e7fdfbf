module cancellation_study;
  import prach_model_pkg::*;

  localparam int TRIALS        = 8;
  localparam int WINDOW_START  = 64;
  localparam int HYPOTHESIS    = 20;
  localparam int SIGNATURE     = 5;
  localparam int NOISE_SIGMA   = 2048;   // 2 LSB per component
  localparam int POINTS        = 8;

  // Ec/N0 from -24 to -3 dB, chip amplitude sqrt(8 * 10^(x / 10)) in 1/1024 LSB
  localparam int EC_N0 [POINTS]     = '{-24, -21, -18, -15, -12, -9, -6, -3};
  localparam int AMPLITUDE [POINTS] = '{183, 258, 365, 515, 728, 1028, 1452, 2050};

  detector_model  model;
  preamble_source source;

  initial begin
    model = new();
    source = new();
    model.window_length = 16;

    $display("Residual energy after cancellation of one preamble");
    $display("Noise 2 LSB per component, window length 16, preamble on hypothesis %0d, signature %0d, %0d trials a point",
             HYPOTHESIS, SIGNATURE, TRIALS);
    $display("Amplitude is the chip amplitude in LSB. Energies are means over the trials, and neighbours 2 is the");
    $display("pass-2 energy of hypotheses %0d and %0d. Found 1 counts pass-1 records of the preamble, found 2 counts", HYPOTHESIS - 1, HYPOTHESIS + 1);
    $display("pass-2 records on its hypothesis or either neighbour.");
    $display("");
    $display("Ec/N0 dB  amplitude  floor 1  energy 1  found 1  floor 2  energy 2  neighbours 2  residual/floor  found 2");

    for (int point = 0; point < POINTS; point++) begin
      automatic longint floor_1 = 0;
      automatic longint floor_2 = 0;
      automatic longint energy_1 = 0;
      automatic longint energy_2 = 0;
      automatic longint neighbours_2 = 0;
      automatic int found_1 = 0;
      automatic int found_2 = 0;

      for (int trial = 0; trial < TRIALS; trial++) begin
        source.clear();
        source.seed(longint'(1000 * point + trial + 1));
        source.noise_sigma = NOISE_SIGMA;
        source.add_user(0, SIGNATURE, WINDOW_START, HYPOTHESIS, AMPLITUDE[point], trial % 16);
        for (int x = 0; x < WINDOW_START + WINDOW_CHIPS + 16; x++)
          model.write_chip(x, source.chip(x));

        model.search(WINDOW_START, 0);
        floor_1 += model.floor_level[0];
        floor_2 += model.floor_level[1];
        energy_1 += model.energy[0][HYPOTHESIS][SIGNATURE];
        energy_2 += model.energy[1][HYPOTHESIS][SIGNATURE];
        neighbours_2 += model.energy[1][HYPOTHESIS - 1][SIGNATURE] + model.energy[1][HYPOTHESIS + 1][SIGNATURE];
        if (model.reported(0, HYPOTHESIS, SIGNATURE))
          found_1++;
        for (int h = HYPOTHESIS - 1; h <= HYPOTHESIS + 1; h++)
          if (model.reported(1, h, SIGNATURE))
            found_2++;
      end

      $display("%8d  %9.3f  %7d  %8d  %5d/%0d  %7d  %8d  %12d  %14.2f  %5d/%0d",
               EC_N0[point], real'(AMPLITUDE[point]) / 1024.0, floor_1 / TRIALS, energy_1 / TRIALS, found_1, TRIALS,
               floor_2 / TRIALS, energy_2 / TRIALS, neighbours_2 / (2 * TRIALS),
               real'(energy_2) / real'(floor_2), found_2, TRIALS);
    end
    $finish;
  end

endmodule
