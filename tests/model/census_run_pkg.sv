// One carrier's census run through the model, for the model's own tests and derivation runs.
package census_run_pkg;

  import uvira_pkg::*;
  import cse_model_pkg::*;
  import carrier_gen_pkg::*;

  typedef struct {
    result_words_t words;
    int gain;
    longint largest[3];                         // largest shifted power added to one bin in a frame
    longint largest_sum[3];                     // largest sum of the dwell
  } census_t;

  // ESTIMATE on one frame, then the |x|^2, x^2 and x^4 dwells of the same
  // number of frames, each frame taken straight after the previous one.
  function automatic census_t run_census(input carrier_generator generator, input int frames,
                                         input logic [20:0] acc_shift);
    census_t census;
    dwell_accumulator accumulator;
    sample_frame_t frame_i;
    sample_frame_t frame_q;
    carrier_words_t dwell[3];
    int shift;
    accumulator = new();
    generator.next_frame(frame_i, frame_q);
    census.gain = estimate_gain(frame_i, frame_q);
    for (int mode = 0; mode < 3; mode++) begin
      shift = (mode == 0) ? acc_shift[4:0] : (mode == 1) ? acc_shift[12:8] : acc_shift[20:16];
      accumulator.start(2'(mode), shift);
      for (int f = 0; f < frames; f++) begin
        generator.next_frame(frame_i, frame_q);
        accumulator.add_frame(0, frame_i, frame_q, census.gain);
      end
      accumulator.carrier_words(0, 1'b0, dwell[mode]);
      census.largest[mode] = accumulator.largest_add[0];
      census.largest_sum[mode] = 0;
      for (int k = 0; k < BINS; k++) begin
        if (accumulator.sums[0][k] > census.largest_sum[mode]) begin
          census.largest_sum[mode] = accumulator.sums[0][k];
        end
      end
    end
    census.words = result_words(dwell[0], dwell[1], dwell[2], census.gain);
    return census;
  endfunction

endpackage
