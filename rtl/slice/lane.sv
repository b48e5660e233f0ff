// Spectrum lane with a memory-based radix-2 transform.
module lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         grid_tick,
  input  logic         dwell_stop,
  input  logic         cap_valid,
  input  logic [1:0]   cap_slot,
  input  logic [5:0]   cap_pair,
  input  logic [127:0] cap_data,
  output logic         cap_ready,
  input  logic         frame_ready,
  input  logic [1:0]   frame_slot,
  input  logic [2:0]   frame_tag,
  output logic         frame_start,
  output logic [1:0]   frame_start_slot,
  output logic         slot_release,
  output logic [1:0]   slot_release_slot,
  output logic         fp_valid,
  input  logic         fp_ready,
  output logic [2:0]   fp_carrier,
  output logic [6:0]   fp_pair,
  output logic [63:0]  fp_power,
  output logic         fp_last,
  output logic         lane_idle,
  output logic         stall
);

  localparam int QUEUE_DEPTH = 4;

  logic        engine_clk;
  logic        gate_enable;
  logic        read_clk;
  logic        read_enable;
  logic        output_clk;
  logic        output_load;

  logic [1:0]  queue_slot [QUEUE_DEPTH];
  logic [2:0]  queue_tag [QUEUE_DEPTH];
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        credit;
  logic        credit_hold;
  logic        start;

  logic        running;
  logic [9:0]  operation;
  logic [1:0]  active_slot;
  logic [2:0]  active_carrier;
  logic [2:0]  read_stage;
  logic [5:0]  read_pair;

  logic        write_valid;
  logic [8:0]  write_operation;
  logic [2:0]  write_stage;
  logic [5:0]  write_pair;
  logic        write_swap;
  logic [8:0]  twiddle_operation;
  logic [6:0]  twiddle_index;
  logic [63:0] write_low_word;
  logic [63:0] write_high_word;
  logic        power_valid;
  logic [2:0]  final_carrier;
  logic [63:0] power_data;
  logic        pipeline_busy;

  logic        need_read;
  logic        need_write;
  logic        need_memory;
  logic        capture_write;
  logic        output_blocked;
  logic        engine_busy;
  logic        advance;

  logic [2:0]  engine_stage;
  logic [5:0]  engine_pair;
  logic [6:0]  engine_low_index;
  logic [6:0]  engine_high_index;
  logic [6:0]  capture_low_index;
  logic [6:0]  capture_high_index;
  logic        low_in_b;
  logic        high_in_b;
  logic        capture_low_in_b;
  logic        capture_high_in_b;

  logic        mem_a_enable;
  logic        mem_a_write;
  logic [7:0]  mem_a_addr;
  logic [63:0] mem_a_wdata;
  logic [63:0] mem_a_rdata;
  logic        mem_b_enable;
  logic        mem_b_write;
  logic [7:0]  mem_b_addr;
  logic [63:0] mem_b_wdata;
  logic [63:0] mem_b_rdata;
  logic        engine_access;

  // WORD PLACEMENT
  // Word m sits in macro B when the XOR of its bits is 1, at {slot, m[6:1]}.
  function automatic logic word_macro(input logic [6:0] word);
    return ^word;
  endfunction

  // Pair i of a stage: insert a zero at bit b of i (b = 6 - stage, 0 in the final pass).
  function automatic logic [6:0] lower_word(input logic [2:0] stage, input logic [5:0] pair);
    logic [5:0] low_mask;
    logic [5:0] high_bits;
    logic [5:0] low_bits;
    low_mask = (stage == 3'd7) ? 6'd0 : (6'h3F >> stage);
    high_bits = pair & ~low_mask;
    low_bits = pair & low_mask;
    return {high_bits, 1'b0} | {1'b0, low_bits};
  endfunction

  function automatic logic [6:0] upper_word(input logic [2:0] stage, input logic [5:0] pair);
    logic [5:0] low_mask;
    low_mask = (stage == 3'd7) ? 6'd0 : (6'h3F >> stage);
    return lower_word(stage, pair) | ({1'b0, low_mask} + 7'd1);
  endfunction

  // Element e of pair i in stage s: k = (2 (i mod 2^b) + e) 2^(s-1).
  function automatic logic [6:0] twiddle_of(input logic [2:0] stage, input logic [5:0] pair, input logic element);
    logic [5:0] span_mask;
    logic [6:0] base;
    span_mask = 6'h3F >> stage;
    base = {pair & span_mask, element};
    return base << stage;
  endfunction

  // READY QUEUE
  assign queue_push = frame_ready && !dwell_stop;
  assign start = !running && (queue_count != 3'd0) && credit && !dwell_stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
    end else if (dwell_stop) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= queue_count + 3'(queue_push) - 3'(start);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
        queue_slot[i] <= queue_slot[i+1];
        queue_tag[i] <= queue_tag[i+1];
      end
    end
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_push && (3'(i) == queue_count - 3'(start))) begin
        queue_slot[i] <= frame_slot;
        queue_tag[i] <= frame_tag;
      end
    end
  end

  // GRID CREDIT
  // A tick counts only while the lane has work. A lane that idled then starts
  // its next frame on a grid point, and the two lanes keep their offset.
  assign credit_hold = running || pipeline_busy || (queue_count != 3'd0) || queue_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= 1'b0;
    end else begin
      credit <= (grid_tick && credit_hold) || (credit && !start);
    end
  end

  // SEQUENCER
  // Even operations read a word pair, odd ones carry the write-back of the
  // read seven operations earlier. Operations 896 to 1023 form the final pass.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      operation <= 10'd0;
      active_slot <= 2'd0;
      active_carrier <= 3'd0;
    end else if (start) begin
      running <= 1'b1;
      operation <= 10'd0;
      active_slot <= queue_slot[0];
      active_carrier <= queue_tag[0];
    end else if (advance && running) begin
      operation <= operation + 10'd1;
      if (operation == 10'd1023) begin
        running <= 1'b0;
      end
    end
  end

  assign read_stage = operation[9:7];
  assign read_pair = operation[6:1];

  // The engine advances as one, and the pipeline position of a read follows
  // from the operation count. Write-back is at read + 7, element 0 reaches
  // the multiplier at read + 3 and element 1 at read + 4.
  assign write_operation = operation[9:1] - 9'd3;
  assign write_stage = write_operation[8:6];
  assign write_pair = write_operation[5:0];
  assign twiddle_operation = operation[9:1] - {7'd0, !operation[0], operation[0]};
  assign twiddle_index = twiddle_of(twiddle_operation[8:6], twiddle_operation[5:0], !operation[0]);

  // The last frame's power words leave after the next frame has started.
  always_ff @(posedge clk) begin
    if (running && (read_stage == 3'd7)) begin
      final_carrier <= active_carrier;
    end
  end

  // ENGINE CONTROL
  assign need_read = running && !operation[0];
  assign need_write = write_valid;
  assign need_memory = need_read || need_write;
  assign capture_write = cap_valid && cap_ready;
  assign output_blocked = fp_valid && !fp_ready;
  assign engine_busy = running || pipeline_busy;
  assign advance = engine_busy && !(capture_write && need_memory) && !output_blocked;
  assign gate_enable = advance || !rst_n;

  clock_gate u_engine_gate (
    .clk(clk),
    .enable(gate_enable),
    .scan_en(scan_en),
    .gclk(engine_clk)
  );

  // Read registers take the macro outputs at the end of even operations only.
  assign read_enable = (advance && !operation[0]) || !rst_n;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  // MEMORY REQUESTS
  assign engine_stage = need_write ? write_stage : read_stage;
  assign engine_pair = need_write ? write_pair : read_pair;
  assign engine_low_index = lower_word(engine_stage, engine_pair);
  assign engine_high_index = upper_word(engine_stage, engine_pair);
  assign low_in_b = word_macro(engine_low_index);
  assign high_in_b = word_macro(engine_high_index);

  assign capture_low_index = {cap_pair, 1'b0};
  assign capture_high_index = {cap_pair, 1'b1};
  assign capture_low_in_b = word_macro(capture_low_index);
  assign capture_high_in_b = word_macro(capture_high_index);

  // Write data follow the placement bit carried with the read, which keeps the
  // decode of the operation count off the wide data multiplexers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_a_enable <= 1'b0;
      mem_a_write <= 1'b0;
      mem_b_enable <= 1'b0;
      mem_b_write <= 1'b0;
      engine_access <= 1'b0;
    end else if (capture_write) begin
      mem_a_enable <= !capture_low_in_b || !capture_high_in_b;
      mem_b_enable <= capture_low_in_b || capture_high_in_b;
      mem_a_write <= 1'b1;
      mem_b_write <= 1'b1;
      engine_access <= 1'b0;
    end else if (advance && need_memory) begin
      mem_a_enable <= !low_in_b || !high_in_b;
      mem_b_enable <= low_in_b || high_in_b;
      mem_a_write <= need_write;
      mem_b_write <= need_write;
      engine_access <= 1'b1;
    end else begin
      mem_a_enable <= 1'b0;
      mem_a_write <= 1'b0;
      mem_b_enable <= 1'b0;
      mem_b_write <= 1'b0;
      engine_access <= 1'b0;
    end
  end

  // Address and data are taken in every cycle and matter only with an enable.
  // Both macros address the same slot, so one register holds it for both.
  logic [1:0] mem_slot;
  logic [5:0] mem_a_word;
  logic [5:0] mem_b_word;

  assign mem_a_addr = {mem_slot, mem_a_word};
  assign mem_b_addr = {mem_slot, mem_b_word};

  always_ff @(posedge clk) begin
    if (capture_write) begin
      mem_slot <= cap_slot;
      mem_a_word <= capture_low_in_b ? capture_high_index[6:1] : capture_low_index[6:1];
      mem_b_word <= capture_low_in_b ? capture_low_index[6:1] : capture_high_index[6:1];
      mem_a_wdata <= capture_low_in_b ? cap_data[127:64] : cap_data[63:0];
      mem_b_wdata <= capture_low_in_b ? cap_data[63:0] : cap_data[127:64];
    end else begin
      mem_slot <= active_slot;
      mem_a_word <= low_in_b ? engine_high_index[6:1] : engine_low_index[6:1];
      mem_b_word <= low_in_b ? engine_low_index[6:1] : engine_high_index[6:1];
      mem_a_wdata <= write_swap ? write_high_word : write_low_word;
      mem_b_wdata <= write_swap ? write_low_word : write_high_word;
    end
  end

  // Every engine read and write uses both macros at once.
  always @(posedge clk) begin
    if (rst_n && engine_access) begin
      assert (mem_a_enable && mem_b_enable && (mem_a_write == mem_b_write));
    end
    if (rst_n) begin
      assert (!(need_read && need_write));
    end
  end

  // FRAME MACROS
  sram_256x64 u_mem_a (
    .clk(clk),
    .enable(mem_a_enable && rst_n),
    .write(mem_a_write),
    .addr(mem_a_addr),
    .wdata(mem_a_wdata),
    .rdata(mem_a_rdata)
  );

  sram_256x64 u_mem_b (
    .clk(clk),
    .enable(mem_b_enable && rst_n),
    .write(mem_b_write),
    .addr(mem_b_addr),
    .wdata(mem_b_wdata),
    .rdata(mem_b_rdata)
  );

  // BUTTERFLY UNIT
  lane_butterfly u_butterfly (
    .clk(engine_clk),
    .read_clk(read_clk),
    .rst_n(rst_n),
    .issue_valid(need_read),
    .issue_final(read_stage == 3'd7),
    .issue_swap(word_macro(lower_word(read_stage, read_pair))),
    .twiddle_index(twiddle_index),
    .mem_a_rdata(mem_a_rdata),
    .mem_b_rdata(mem_b_rdata),
    .write_valid(write_valid),
    .write_swap(write_swap),
    .write_low_word(write_low_word),
    .write_high_word(write_high_word),
    .power_valid(power_valid),
    .power_data(power_data),
    .busy(pipeline_busy)
  );

  // POWER OUTPUT
  // The word registers sit behind a separate gate that opens for a new word
  // and in reset. They need no hold path.
  assign output_load = advance && power_valid;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load || !rst_n),
    .scan_en(scan_en),
    .gclk(output_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fp_valid <= 1'b0;
    end else if (output_load) begin
      fp_valid <= 1'b1;
    end else if (fp_ready) begin
      fp_valid <= 1'b0;
    end
  end

  // The count of words sent names the word in the register, with bin pair
  // k = bitrev7(word). It starts at 127, so that the first word is word 0.
  // The carrier stays until the next frame's final pass, which no word of
  // this frame can wait for.
  logic [6:0] fp_word;

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      fp_word <= 7'd127;
      fp_power <= 64'd0;
    end else begin
      fp_word <= fp_word + 7'd1;
      fp_power <= power_data;
    end
  end

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      fp_pair[i] = fp_word[6-i];
    end
  end

  assign fp_last = (fp_word == 7'd127);
  assign fp_carrier = final_carrier;

  // STATUS TO CAPTURE AND SLICE CONTROL
  // A start loads the slot that the report names, and the frame's last read
  // leaves it unchanged, so both reports take it from the active slot.
  assign frame_start_slot = active_slot;
  assign slot_release_slot = active_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_ready <= 1'b0;
      frame_start <= 1'b0;
      slot_release <= 1'b0;
      lane_idle <= 1'b1;
      stall <= 1'b0;
    end else begin
      cap_ready <= 1'b1;
      frame_start <= start;
      slot_release <= advance && need_read && (operation == 10'd1022);
      lane_idle <= !running && (queue_count == 3'd0) && !pipeline_busy && !fp_valid;
      stall <= capture_write && need_memory && !output_blocked;
    end
  end

endmodule
