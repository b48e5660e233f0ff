// Channelizer stream of eight time-multiplexed carriers for one slice.
`timescale 1ns/1ps

module stream_driver (
  input  logic        clk,
  output logic        valid,
  output logic [2:0]  tag,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q
);

  // CARRIER PLAY MODES
  localparam int PLAY_OFF = 0;
  localparam int PLAY_RUN = 1;
  localparam int PLAY_BURST = 2;

  localparam int FRAME = 256;

  int          play_mode [8];
  int          burst_gap [8];                  // silent sample slots after each burst
  int          stop_after [8];                 // samples before the carrier stops, -1 never
  logic [11:0] table_i [8][$];
  logic [11:0] table_q [8][$];
  int          position [8];                   // next table entry
  int          gap_left [8];
  longint      delivered [8];                  // samples put on the stream
  int          first_position [8];             // table entry of the first sample delivered
  int          tag_phase;
  int          slot_owner [8];                 // carrier of each cycle slot
  longint      cycle;
  logic [31:0] noise;                          // junk on idle slots

  initial begin
    for (int c = 0; c < 8; c++) begin
      play_mode[c] = PLAY_OFF;
      burst_gap[c] = 0;
      stop_after[c] = -1;
      position[c] = 0;
      gap_left[c] = 0;
      delivered[c] = 0;
      first_position[c] = 0;
      slot_owner[c] = c;
    end
    tag_phase = 0;
    cycle = 0;
    noise = 32'h1234_5679;
    valid = 1'b0;
    tag = 3'd0;
    sample_i = '0;
    sample_q = '0;
  end

  // CONFIGURATION
  task automatic load(input int carrier, input logic [11:0] values_i[$], input logic [11:0] values_q[$]);
    table_i[carrier] = values_i;
    table_q[carrier] = values_q;
    position[carrier] = 0;
    gap_left[carrier] = 0;
  endtask

  task automatic play_run(input int carrier, input int stop_count);
    play_mode[carrier] = PLAY_RUN;
    stop_after[carrier] = stop_count;
    delivered[carrier] = 0;
    first_position[carrier] = position[carrier];
  endtask

  task automatic play_burst(input int carrier, input int gap_samples, input int start_position);
    play_mode[carrier] = PLAY_BURST;
    burst_gap[carrier] = gap_samples;
    position[carrier] = start_position;
    gap_left[carrier] = 0;
    stop_after[carrier] = -1;
    delivered[carrier] = 0;
    first_position[carrier] = start_position;
  endtask

  task automatic play_off(input int carrier);
    play_mode[carrier] = PLAY_OFF;
  endtask

  task automatic set_tag_phase(input int phase);
    tag_phase = phase;
  endtask

  // A carrier that owns several cycle slots delivers that many samples in
  // eight cycles.
  task automatic set_slot_owner(input int slot, input int carrier);
    slot_owner[slot] = carrier;
  endtask

  function automatic int burst_position(input int carrier);
    return position[carrier];
  endfunction

  function automatic longint samples_delivered(input int carrier);
    return delivered[carrier];
  endfunction

  // Sample number index of the carrier since it was last started.
  function automatic void sample_at(input int carrier, input longint index, output int value_i, output int value_q);
    longint size;
    int entry;
    size = (play_mode[carrier] == PLAY_BURST) ? longint'(FRAME) : longint'(table_i[carrier].size());
    entry = int'((longint'(first_position[carrier]) + index) % size);
    value_i = int'($signed(table_i[carrier][entry]));
    value_q = int'($signed(table_q[carrier][entry]));
  endfunction

  // SAMPLE SLOTS
  // Tag c owns every eighth cycle unless the slots are given out otherwise.
  // A carrier that is off, stopped or in a burst gap leaves its slot with
  // valid low.
  always @(posedge clk) begin
    automatic int slot = slot_owner[int'((cycle + longint'(tag_phase)) % 8)];
    automatic logic active = 1'b0;

    if (play_mode[slot] == PLAY_RUN && table_i[slot].size() > 0) begin
      if (stop_after[slot] < 0 || delivered[slot] < longint'(stop_after[slot])) begin
        active = 1'b1;
      end
    end

    if (play_mode[slot] == PLAY_BURST && table_i[slot].size() >= FRAME) begin
      if (gap_left[slot] > 0) begin
        gap_left[slot] = gap_left[slot] - 1;
      end else begin
        active = 1'b1;
      end
    end

    valid <= active;
    tag <= slot[2:0];

    if (active) begin
      sample_i <= table_i[slot][position[slot]];
      sample_q <= table_q[slot][position[slot]];
      delivered[slot] = delivered[slot] + 1;

      if (play_mode[slot] == PLAY_BURST) begin
        position[slot] = position[slot] + 1;
        if (position[slot] == FRAME) begin
          position[slot] = 0;
          gap_left[slot] = burst_gap[slot];
        end
      end else begin
        position[slot] = (position[slot] + 1) % table_i[slot].size();
      end
    end else begin
      sample_i <= noise[11:0];
      sample_q <= noise[27:16];
    end

    noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};

    cycle = cycle + 1;
  end

endmodule
