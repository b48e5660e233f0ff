// Expected census words of burst carriers, computed with the reference model.
`timescale 1ns/1ps

package census_scoreboard_pkg;
  import uvira_pkg::*;
  import cse_model_pkg::*;

  // Each carrier repeats one 256-sample burst, so every accumulated frame
  // of a dwell is that burst and a dwell's sums are its power times the
  // frame count. Powers are kept per carrier and mode until the burst or
  // the gain changes.
  class census_scoreboard;
    sample_frame_t burst_i [4][8];
    sample_frame_t burst_q [4][8];
    int            gain [4][8];
    power_frame_t  power [4][8][3];
    bit            power_valid [4][8][3];

    function new();
      for (int slice = 0; slice < 4; slice++) begin
        for (int carrier = 0; carrier < 8; carrier++) begin
          gain[slice][carrier] = 0;
          forget(slice, carrier);
        end
      end
    endfunction

    function void forget(input int slice, input int carrier);
      for (int mode = 0; mode < 3; mode++) begin
        power_valid[slice][carrier][mode] = 1'b0;
      end
    endfunction

    function void set_sample(input int slice, input int carrier, input int n, input int sample_i, input int sample_q);
      burst_i[slice][carrier][n] = sample_i;
      burst_q[slice][carrier][n] = sample_q;
      forget(slice, carrier);
    endfunction

    // Gains after a reset.
    function void clear_gains();
      for (int slice = 0; slice < 4; slice++) begin
        for (int carrier = 0; carrier < 8; carrier++) begin
          gain[slice][carrier] = 0;
          forget(slice, carrier);
        end
      end
    endfunction

    // The census's estimate: a carrier that delivers its samples takes the
    // model's gain, a silent one keeps its own.
    function void estimate(input int slice, input logic [7:0] present);
      for (int carrier = 0; carrier < 8; carrier++) begin
        if (present[carrier]) begin
          gain[slice][carrier] = estimate_gain(burst_i[slice][carrier], burst_q[slice][carrier]);
          forget(slice, carrier);
        end
      end
    endfunction

    // Peak words of one carrier after a number of frames of its burst.
    function void dwell_words(input int slice, input int carrier, input int mode, input int frames,
                              input int shift, input bit ended, output carrier_words_t words);
      dwell_accumulator accumulator = new();

      accumulator.start(2'(mode), shift);
      if (frames > 0 && !power_valid[slice][carrier][mode]) begin
        power[slice][carrier][mode] = frame_power(burst_i[slice][carrier], burst_q[slice][carrier], 2'(mode),
                                                  gain[slice][carrier]);
        power_valid[slice][carrier][mode] = 1'b1;
      end
      for (int frame = 0; frame < frames; frame++) begin
        accumulator.add_power(carrier, power[slice][carrier][mode]);
      end
      accumulator.carrier_words(carrier, ended, words);
    endfunction
  endclass

endpackage
