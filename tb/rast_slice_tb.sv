`timescale 1ns/1ps

module rast_slice_tb;
  import rast_tb_pkg::*;

  localparam int PIXELS_PER_CLOCK = rast_pkg::PIXELS_PER_CLOCK;
  localparam int WORDS = 128;             // words in one writeback pass
  localparam int FRAMES = 2;
  localparam int RUN_CYCLES = 100000;     // watchdog of one credit pattern

  // CREDIT PATTERNS
  localparam int CREDIT_FREE = 0;         // a credit on every cycle of a granted pass
  localparam int CREDIT_ODD_GAPS = 1;     // 4 to 9 idle cycles before the credit of every odd word
  localparam int CREDIT_RANDOM = 2;
  localparam int PATTERNS = 3;

  // CLOCK AND RESET
  real period_ns;
  logic clk;
  logic rst_n;
  longint cycle;
  logic [3:0] reset_history;
  logic live;

  initial begin
    period_ns = 0.709;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    cycle = 0;
    reset_history = '0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_history <= {reset_history[2:0], rst_n};
  end

  assign live = rst_n && &reset_history;

  // DESIGN
  logic         bin_valid;
  logic [11:0]  bin_tag;
  logic [15:0]  bin_count;
  logic         bin_credit;
  logic         rec_valid;
  logic [255:0] rec_data;
  logic         rec_credit;
  logic         cfg_frame_start;
  logic [31:0]  cfg_clear_color;
  logic [31:0]  cfg_clear_depth;
  logic [2:0]   cfg_depth_func;
  logic         cfg_depth_write;
  logic         cfg_depth_store;
  logic [22:0]  cfg_blend;
  logic         wb_req;
  logic         wb_credit;
  logic         wb_valid;
  logic [255:0] wb_data;
  logic         wb_last;
  logic         wb_depth;
  logic         sh_q_valid;
  logic         sh_q_ready;
  logic [39:0]  sh_q_data;
  logic         sh_r_valid;
  logic         sh_r_ready;
  logic [135:0] sh_r_data;
  logic [2:0]   stat_pixels;
  logic         stat_busy;
  logic [7:0]   scan_out;
  logic [2:0]   returned_pixels;

  rast_slice dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .bin_valid       (bin_valid),
    .bin_tag         (bin_tag),
    .bin_count       (bin_count),
    .bin_credit      (bin_credit),
    .rec_valid       (rec_valid),
    .rec_data        (rec_data),
    .rec_credit      (rec_credit),
    .cfg_frame_start (cfg_frame_start),
    .cfg_clear_color (cfg_clear_color),
    .cfg_clear_depth (cfg_clear_depth),
    .cfg_depth_func  (cfg_depth_func),
    .cfg_depth_write (cfg_depth_write),
    .cfg_depth_store (cfg_depth_store),
    .cfg_blend       (cfg_blend),
    .wb_req          (wb_req),
    .wb_credit       (wb_credit),
    .wb_valid        (wb_valid),
    .wb_data         (wb_data),
    .wb_last         (wb_last),
    .wb_depth        (wb_depth),
    .sh_q_valid      (sh_q_valid),
    .sh_q_ready      (sh_q_ready),
    .sh_q_data       (sh_q_data),
    .sh_r_valid      (sh_r_valid),
    .sh_r_ready      (sh_r_ready),
    .sh_r_data       (sh_r_data),
    .stat_pixels     (stat_pixels),
    .stat_busy       (stat_busy)
  );

  rast_tb_shader #(.LINK(0)) u_shader (
    .clk             (clk),
    .rst_n           (rst_n),
    .live            (live),
    .cycle           (cycle),
    .mode            (SHADER_RANDOM),
    .ready_percent   (75),
    .gap_percent     (20),
    .latency_min     (1),
    .latency_max     (12),
    .q_valid         (sh_q_valid),
    .q_ready         (sh_q_ready),
    .q_data          (sh_q_data),
    .r_valid         (sh_r_valid),
    .r_ready         (sh_r_ready),
    .r_data          (sh_r_data),
    .returned_pixels (returned_pixels)
  );

  // ERRORS
  int errors;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t cycle %0d: %s", $time, cycle, text);
  endfunction

  // STIMULUS
  logic [63:0] stimulus_state;

  function automatic int draw(input int low, input int high);
    stimulus_state = random_next(stimulus_state);
    return low + int'(random_value(stimulus_state) % 32'(high - low + 1));
  endfunction

  logic [31:0] frame_clear_color [FRAMES];
  logic [31:0] frame_clear_depth [FRAMES];
  logic [2:0]  frame_depth_func [FRAMES];
  logic        frame_depth_write [FRAMES];
  logic        frame_depth_store [FRAMES];
  int          frame_first_bin [FRAMES];
  int          frame_bin_count [FRAMES];

  logic [11:0]  bin_tag_of [$];
  int           bin_records [$];
  int           bin_first_record [$];
  logic [255:0] records [$];

  // Triangle from three vertices, its edges turned so that the inside is positive.
  function automatic logic [255:0] triangle(input logic [7:0] code, input logic [31:0] z0,
                                            input int slope_range);
    logic [255:0] record;
    int vx [3];
    int vy [3];
    int area;
    int sign;
    for (int i = 0; i < 3; i++) begin
      vx[i] = draw(-6, 38);
      vy[i] = draw(-6, 38);
    end
    area = (vx[1] - vx[0]) * (vy[2] - vy[0]) - (vx[2] - vx[0]) * (vy[1] - vy[0]);
    sign = area < 0 ? -1 : 1;
    record = '0;
    for (int i = 0; i < 3; i++) begin
      int j;
      j = (i + 1) % 3;
      record[56 * i +: 24] = 24'(sign * (vx[i] * vy[j] - vx[j] * vy[i]));
      record[56 * i + 24 +: 16] = 16'(sign * (vy[i] - vy[j]));
      record[56 * i + 40 +: 16] = 16'(sign * (vx[j] - vx[i]));
    end
    record[168 +: 32] = z0;
    record[200 +: 24] = 24'(draw(-slope_range, slope_range));
    record[224 +: 24] = 24'(draw(-slope_range, slope_range));
    record[248 +: 8] = code;
    return record;
  endfunction

  function automatic logic [255:0] random_record(input logic [31:0] z_base);
    logic [31:0] z0;
    logic [255:0] empty;
    empty = '0;
    for (int i = 0; i < 3; i++)
      empty[56 * i +: 24] = 24'hFFFFFF;
    z0 = z_base + 32'(draw(0, 1 << 24));
    case (draw(0, 9))
      0, 1, 2, 3: return triangle(8'h00, z0, 3000);
      4, 5: return triangle(8'h20 | 8'(draw(0, 3)), z0, 3000);
      6: return triangle(8'h40 | 8'(draw(0, 63)), z0, 3000);
      7: return triangle(8'hA0 | 8'(draw(0, 3)), z0, 3000);
      8: return triangle(8'hC0 | 8'(draw(0, 63)), z0, 3000);
      default: return empty;
    endcase
  endfunction

  // Bin of one frame, with an optional whole-tile record ahead of the random ones.
  function automatic void add_bin(input int frame, input bit whole_tile, input int count,
                                  input logic [31:0] z_base);
    bin_tag_of.push_back(12'(12'hA00 + 12'(16 * frame) + 12'(bin_tag_of.size())));
    bin_first_record.push_back(records.size());
    bin_records.push_back(count + int'(whole_tile));
    frame_bin_count[frame]++;
    if (whole_tile)
      records.push_back(triangle(8'h80, z_base + 32'h0100_0000, 1000));
    for (int i = 0; i < count; i++)
      records.push_back(random_record(z_base));
  endfunction

  // Frame 0 stores depth and tests LESS with depth write, frame 1 tests GEQUAL against the clear
  // depth alone. Bin 1 has no record, so its passes carry the clear values.
  function automatic void build_stimulus(input int seed);
    stimulus_state = random_seed(seed, 3);
    frame_clear_color[0] = random_value(random_next(stimulus_state ^ 64'h11));
    frame_clear_depth[0] = 32'hC000_0000;
    frame_depth_func[0] = 3'd1;
    frame_depth_write[0] = 1'b1;
    frame_depth_store[0] = 1'b1;
    frame_clear_color[1] = random_value(random_next(stimulus_state ^ 64'h22));
    frame_clear_depth[1] = 32'h2080_0000;
    frame_depth_func[1] = 3'd6;
    frame_depth_write[1] = 1'b0;
    frame_depth_store[1] = 1'b0;
    for (int frame = 0; frame < FRAMES; frame++) begin
      frame_first_bin[frame] = bin_tag_of.size();
      frame_bin_count[frame] = 0;
      if (frame == 0) begin
        add_bin(frame, 1'b1, 40, 32'h4000_0000);
        add_bin(frame, 1'b0, 0, 32'h4000_0000);
        add_bin(frame, 1'b0, 70, 32'h4000_0000);
        add_bin(frame, 1'b0, 3, 32'h4000_0000);
      end else begin
        add_bin(frame, 1'b1, 20, 32'h2000_0000);
        add_bin(frame, 1'b0, 1, 32'h2000_0000);
      end
    end
  endfunction

  // EXPECTED STREAM
  // Each bin is drawn pixel by pixel in record order, with blend off, on a tile that starts at the
  // clear values.
  logic [255:0] expected_data [$];
  bit           expected_depth [$];
  int           bin_word_end [$];         // words of the stream up to the end of each bin
  longint       expected_pixels;

  function automatic bit depth_passes(input logic [2:0] function_code, input logic [31:0] z,
                                      input logic [31:0] d);
    case (function_code)
      3'd0: return 1'b0;
      3'd1: return z < d;
      3'd2: return z == d;
      3'd3: return z <= d;
      3'd4: return z > d;
      3'd5: return z != d;
      3'd6: return z >= d;
      default: return 1'b1;
    endcase
  endfunction

  function automatic void render_bin(input int frame, input int bin);
    logic [31:0] color [32][32];
    logic [31:0] depth [32][32];
    for (int y = 0; y < 32; y++)
      for (int x = 0; x < 32; x++) begin
        color[y][x] = frame_clear_color[frame];
        depth[y][x] = frame_clear_depth[frame];
      end

    for (int r = 0; r < bin_records[bin]; r++) begin
      logic [255:0] record;
      logic [7:0] code;
      int x0, y0, size;
      record = records[bin_first_record[bin] + r];
      code = record[248 +: 8];
      if (code[6]) begin
        x0 = 4 * int'(code[2:0]);
        y0 = 4 * int'(code[5:3]);
        size = 4;
      end else if (code[5]) begin
        x0 = 16 * int'(code[0]);
        y0 = 16 * int'(code[1]);
        size = 16;
      end else begin
        x0 = 0;
        y0 = 0;
        size = 32;
      end
      for (int y = y0; y < y0 + size; y++)
        for (int x = x0; x < x0 + size; x++) begin
          bit covered;
          logic [31:0] z;
          covered = 1'b1;
          if (!code[7])
            for (int i = 0; i < 3; i++)
              if ($signed(record[56 * i +: 24]) + $signed(record[56 * i + 24 +: 16]) * x
                  + $signed(record[56 * i + 40 +: 16]) * y < 0)
                covered = 1'b0;
          z = record[168 +: 32] + 32'($signed(record[200 +: 24]) * x + $signed(record[224 +: 24]) * y) * 32'd256;
          if (covered && depth_passes(frame_depth_func[frame], z, depth[y][x])) begin
            if (frame_depth_write[frame])
              depth[y][x] = z;
            color[y][x] = shade(bin_tag_of[bin], 16'(r), {4'(y >> 1), 4'(x >> 1)}, {1'(y), 1'(x)});
            expected_pixels++;
          end
        end
    end

    for (int pass = 0; pass < (frame_depth_store[frame] ? 2 : 1); pass++)
      for (int w = 0; w < WORDS; w++) begin
        logic [255:0] word;
        for (int k = 0; k < 8; k++)
          word[32 * k +: 32] = pass == 0 ? color[w / 4][8 * (w % 4) + k] : depth[w / 4][8 * (w % 4) + k];
        expected_data.push_back(word);
        expected_depth.push_back(pass == 1);
      end
    bin_word_end.push_back(expected_data.size());
  endfunction

  // BIN AND RECORD FEEDER
  // Bin commands go out against bin credits and records in chunks against buffer credits, never
  // both on one cycle, and a bin's records only after its command.
  logic [63:0] feed_state;
  bit          feeding;
  int          feed_bin;                  // next bin command
  int          feed_end;
  int          record_bin;                // bin whose records are sent
  int          record_next;
  int          chunk_left;
  int          bin_credits;
  int          buffer_credits;

  function automatic bit feed_roll(input int percent);
    feed_state = random_next(feed_state);
    return int'(random_value(feed_state) % 100) < percent;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      bin_valid <= 1'b0;
      rec_valid <= 1'b0;
      bin_credits = 2;
      buffer_credits = 2;
      chunk_left = 0;
      feeding = 1'b0;
    end else begin
      bit record_ready;
      bit command_ready;
      bin_valid <= 1'b0;
      rec_valid <= 1'b0;
      if (bin_credit)
        bin_credits++;
      if (rec_credit)
        buffer_credits++;
      if (bin_credits > 2 || buffer_credits > 2)
        fail($sformatf("credit overflow: %0d bin credits, %0d buffer credits", bin_credits, buffer_credits));

      if (feeding) begin
        while (record_bin < feed_bin && record_next == bin_records[record_bin]) begin
          record_bin++;
          record_next = 0;
        end
        record_ready = record_bin < feed_bin && (chunk_left > 0 || buffer_credits > 0);
        command_ready = feed_bin < feed_end && bin_credits > 0;
        if (record_ready && feed_roll(80) && !(command_ready && feed_roll(30))) begin
          if (chunk_left == 0) begin
            buffer_credits--;
            chunk_left = bin_records[record_bin] - record_next;
            if (chunk_left > 64)
              chunk_left = 64;
          end
          rec_valid <= 1'b1;
          rec_data <= records[bin_first_record[record_bin] + record_next];
          record_next++;
          chunk_left--;
        end else if (command_ready && feed_roll(50)) begin
          bin_valid <= 1'b1;
          bin_tag <= bin_tag_of[feed_bin];
          bin_count <= 16'(bin_records[feed_bin]);
          bin_credits--;
          feed_bin++;
        end
        if (feed_bin == feed_end && record_bin == feed_end)
          feeding = 1'b0;
      end
    end
  end

  // WRITEBACK CREDITS AND WORDS
  logic [63:0]  credit_state;
  int           credit_pattern;
  int           requests_waiting;
  int           credits_left;             // of the granted pass
  int           credit_word;              // word of the next credit
  int           gap_left;
  longint       credits_granted;
  longint       requests;
  longint       last_word_cycle;
  int           bins_finished;
  longint       odd_stalls;               // odd words sent after 4 idle cycles or more
  longint       upper_word_1_stalls;      // of those, upper word 1 of quad rows 0 to 14
  longint       seen_cycle [$];
  logic [255:0] seen_data [$];
  bit           seen_last [$];
  bit           seen_depth [$];

  function automatic int credit_gap(input int word);
    credit_state = random_next(credit_state);
    case (credit_pattern)
      CREDIT_ODD_GAPS: return word % 2 == 1 ? 4 + int'(random_value(credit_state) % 6) : 0;
      CREDIT_RANDOM: begin
        int roll;
        roll = int'(random_value(credit_state) % 100);
        if (roll < 50)
          return 0;
        if (roll < 80)
          return 1 + roll % 3;
        return 4 + roll % 9;
      end
      default: return 0;
    endcase
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      wb_credit <= 1'b0;
      requests_waiting = 0;
      credits_left = 0;
      gap_left = 0;
    end else begin
      wb_credit <= 1'b0;

      if (wb_valid) begin
        int word;
        int stall;
        word = seen_data.size() % WORDS;
        stall = int'(cycle - last_word_cycle) - 1;
        if (longint'(seen_data.size()) >= credits_granted)
          fail($sformatf("writeback word %0d sent without a credit", seen_data.size()));
        if (word % 2 == 1 && stall >= 4) begin
          odd_stalls++;
          if (word % 8 == 1 && word < WORDS - 8)
            upper_word_1_stalls++;
        end
        seen_cycle.push_back(cycle);
        seen_data.push_back(wb_data);
        seen_last.push_back(wb_last);
        seen_depth.push_back(wb_depth);
        last_word_cycle = cycle;
      end

      if (bin_credit) begin
        if (bins_finished >= bin_word_end.size())
          fail("bin credit for a bin that was never sent");
        else if (seen_data.size() != bin_word_end[bins_finished])
          fail($sformatf("bin credit of bin %0d after %0d words, expected after %0d", bins_finished,
                         seen_data.size(), bin_word_end[bins_finished]));
        bins_finished++;
      end

      if (wb_req) begin
        requests++;
        requests_waiting++;
      end
      if (credits_left == 0 && requests_waiting > 0) begin
        requests_waiting--;
        credits_left = WORDS;
        credit_word = 0;
        gap_left = credit_gap(0);
      end
      if (credits_left > 0) begin
        if (gap_left > 0) begin
          gap_left--;
        end else begin
          wb_credit <= 1'b1;
          credits_granted++;
          credits_left--;
          credit_word++;
          if (credits_left > 0)
            gap_left = credit_gap(credit_word);
        end
      end
    end
  end

  longint pixels_blended;

  always @(posedge clk)
    if (rst_n)
      pixels_blended += longint'(stat_pixels);

  // RUNS
  string        pattern_name [PATTERNS] = '{"free", "odd_gaps", "random"};
  logic [255:0] reference_data [$];
  bit           reference_last [$];
  bit           reference_depth [$];
  longint       gap_run_stalls;

  task automatic run_pattern(input int pattern, input int seed);
    longint start;
    int mismatches;

    @(negedge clk);
    rst_n = 1'b0;
    cfg_frame_start = 1'b0;
    cfg_clear_color = '0;
    cfg_clear_depth = '0;
    cfg_depth_func = '0;
    cfg_depth_write = 1'b0;
    cfg_depth_store = 1'b0;
    cfg_blend = '0;
    credit_pattern = pattern;
    feed_state = random_seed(seed, 4);
    credit_state = random_seed(seed, 5);
    u_shader.random_state = random_seed(seed, 10);
    credits_granted = 0;
    requests = 0;
    bins_finished = 0;
    odd_stalls = 0;
    upper_word_1_stalls = 0;
    pixels_blended = 0;
    last_word_cycle = 0;
    seen_cycle.delete();
    seen_data.delete();
    seen_last.delete();
    seen_depth.delete();
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    start = cycle;

    // post-reset clear pass
    repeat (16) @(negedge clk);
    while (stat_busy && cycle - start < RUN_CYCLES)
      @(negedge clk);

    for (int frame = 0; frame < FRAMES; frame++) begin
      cfg_frame_start = 1'b1;
      cfg_clear_color = frame_clear_color[frame];
      cfg_clear_depth = frame_clear_depth[frame];
      cfg_depth_func = frame_depth_func[frame];
      cfg_depth_write = frame_depth_write[frame];
      cfg_depth_store = frame_depth_store[frame];
      feed_bin = frame_first_bin[frame];
      feed_end = feed_bin + frame_bin_count[frame];
      record_bin = feed_bin;
      record_next = 0;
      feeding = 1'b1;
      @(negedge clk);
      cfg_frame_start = 1'b0;
      while ((feeding || bins_finished < feed_end || stat_busy) && cycle - start < RUN_CYCLES)
        @(negedge clk);
      if (cycle - start >= RUN_CYCLES) begin
        fail($sformatf("credits %s, frame %0d: no end after %0d cycles, %0d bins finished, %0d words",
                       pattern_name[pattern], frame, RUN_CYCLES, bins_finished, seen_data.size()));
        break;
      end
      if (bin_credits != 2 || buffer_credits != 2)
        fail($sformatf("credits %s, frame %0d: %0d bin and %0d buffer credits back at the end, expected 2 each",
                       pattern_name[pattern], frame, bin_credits, buffer_credits));
    end

    // results
    repeat (20) @(negedge clk);
    if (seen_data.size() != expected_data.size())
      fail($sformatf("credits %s: %0d writeback words, expected %0d", pattern_name[pattern],
                     seen_data.size(), expected_data.size()));
    if (requests != longint'(expected_data.size() / WORDS))
      fail($sformatf("credits %s: %0d writeback requests, expected %0d", pattern_name[pattern], requests,
                     expected_data.size() / WORDS));
    if (pixels_blended != expected_pixels)
      fail($sformatf("credits %s: %0d pixels blended, expected %0d", pattern_name[pattern], pixels_blended,
                     expected_pixels));
    if (u_shader.outstanding() != 0)
      fail($sformatf("credits %s: %0d quads without a return", pattern_name[pattern], u_shader.outstanding()));

    mismatches = 0;
    for (int i = 0; i < seen_data.size() && i < expected_data.size(); i++) begin
      int word;
      string place;
      bit last;
      bit wrong;
      word = i % WORDS;
      place = $sformatf("credits %s, pass %0d (%s) word %0d at cycle %0d", pattern_name[pattern], i / WORDS,
                        expected_depth[i] ? "depth" : "color", word, seen_cycle[i]);
      last = word == WORDS - 1;
      wrong = 1'b0;
      if (seen_last[i] != last || seen_depth[i] != expected_depth[i]) begin
        wrong = 1'b1;
        fail($sformatf("%s: wb_last %0d wb_depth %0d, expected %0d and %0d", place, seen_last[i], seen_depth[i],
                       last, expected_depth[i]));
      end
      for (int k = 0; k < 8; k++)
        if (seen_data[i][32 * k +: 32] != expected_data[i][32 * k +: 32]) begin
          wrong = 1'b1;
          fail($sformatf("%s: pixel (%0d, %0d) is %08h, expected %08h", place, 8 * (word % 4) + k, word / 4,
                         seen_data[i][32 * k +: 32], expected_data[i][32 * k +: 32]));
        end
      if (pattern != CREDIT_FREE && i < reference_data.size()
          && {seen_data[i], seen_last[i], seen_depth[i]} != {reference_data[i], reference_last[i], reference_depth[i]}) begin
        wrong = 1'b1;
        fail($sformatf("%s differs from the run with free credits", place));
      end
      if (wrong)
        mismatches++;
    end

    if (pattern == CREDIT_FREE) begin
      reference_data = seen_data;
      reference_last = seen_last;
      reference_depth = seen_depth;
    end
    if (pattern == CREDIT_ODD_GAPS)
      gap_run_stalls = upper_word_1_stalls;
    $display("credits %s: %0d words in %0d passes, %0d pixels, %0d cycles, %0d odd words after a stall of 4 cycles or more (%0d at upper word 1), %0d words wrong",
             pattern_name[pattern], seen_data.size(), requests, pixels_blended, cycle - start, odd_stalls,
             upper_word_1_stalls, mismatches);
  endtask

  initial begin
    int seed;
    errors = 0;
    expected_pixels = 0;
    gap_run_stalls = 0;
    rst_n = 1'b0;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    $display("slice bench seed %0d clock %0.3f ns, %0d pixels per slice per clock", seed, period_ns,
             PIXELS_PER_CLOCK);
`ifdef RAST_PIXELS_PER_CLOCK
    if (`RAST_PIXELS_PER_CLOCK != PIXELS_PER_CLOCK)
      fail($sformatf("built with RAST_PIXELS_PER_CLOCK=%0d, but the design package gives %0d",
                     `RAST_PIXELS_PER_CLOCK, PIXELS_PER_CLOCK));
`endif

    build_stimulus(seed);
    for (int frame = 0; frame < FRAMES; frame++)
      for (int bin = frame_first_bin[frame]; bin < frame_first_bin[frame] + frame_bin_count[frame]; bin++)
        render_bin(frame, bin);
    $display("%0d bins, %0d records, %0d writeback words expected", bin_tag_of.size(), records.size(),
             expected_data.size());

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      run_pattern(pattern, seed);
    end

    // The gap run keeps its point only if the slice stopped before upper word 1 of quad rows 0 to 14
    // in every pass.
    if (gap_run_stalls != longint'(expected_data.size() / WORDS) * 15)
      fail($sformatf("credits odd_gaps: %0d stalls of 4 cycles or more before upper word 1, expected %0d",
                     gap_run_stalls, expected_data.size() / WORDS * 15));
    errors += u_shader.errors;
    $display("slice bench: %0d core cycles, %0d errors", cycle, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
