// Self-checking testbench of the receive beamformer slice

module dmas_slice_tb;

  // Register offsets
  localparam logic [11:0] CTRL          = 12'h000;
  localparam logic [11:0] PIXELS        = 12'h004;
  localparam logic [11:0] BEATS         = 12'h008;
  localparam logic [11:0] STATUS        = 12'h00C;
  localparam logic [11:0] LINES_DONE    = 12'h010;
  localparam logic [11:0] WINDOW_ERRORS = 12'h014;
  localparam logic [11:0] ECHO_WAIT     = 12'h018;
  localparam logic [11:0] OUTPUT_STALL  = 12'h01C;

  // STATUS bits
  localparam int CORE_RESET    = 0;
  localparam int START_BUSY    = 1;
  localparam int LINE_ACTIVE   = 2;
  localparam int LINE_QUEUED   = 3;
  localparam int START_DROPPED = 4;
  localparam int WINDOW_ERROR  = 5;

  localparam int CHANNELS = 64;
  localparam int LANES    = 8;

  // Loop bound held in a variable, so that Verilator does not unroll the
  // per-channel loops into every caller.
  int channel_count;

  // Kinds of crossing event
  localparam int START_EVENT  = 0;
  localparam int CORE_EVENT   = 1;
  localparam int FABRIC_EVENT = 2;

  // Shapes of generated lines
  localparam int FOCUS  = 0;
  localparam int SPREAD = 1;
  localparam int SWING  = 2;
  localparam int FLAT   = 3;
  localparam int WINDOW = 4;
  localparam int CASE   = 5;
  localparam int FAR    = 6;

  // Inputs change this long after the clock edge. Verilator can apply a
  // bench's nonblocking assignment before the design's flops sample at the
  // same edge, so we keep them apart.
  localparam real DRIVE_DELAY = 0.1;

  // core_rst_n keeps this far from a core_clk edge, so the edge count
  // after it is exact
  localparam int EDGE_GUARD_PS = 100;

  // Core periods for which the fixed offsets hold. The dropped START in the
  // core reset run needs 3.25 core periods within one hclk cycle.
  localparam int SHORTEST_PERIOD_PS = 750;
  localparam int LONGEST_PERIOD_PS  = 1020;

  // The status copy is at most 12 hclk cycles old. A read after this wait
  // samples at least 13 cycles after the event it checks.
  localparam int REFRESH_CYCLES = 12;

  // Long enough for ECHO_WAIT to pass 32,768 with write slots left out
  localparam int ECHO_HOLD_CYCLES = 38400;

  // Ports
  logic         core_clk;
  logic         core_rst_n;
  logic         hclk;
  logic         hresetn;
  logic         echo_valid;
  logic         echo_ready;
  logic [127:0] echo_data;
  logic         dly_valid;
  logic         dly_ready;
  logic [127:0] dly_data;
  logic         pix_valid;
  logic         pix_ready;
  logic [63:0]  pix_data;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  // Another slave on the bus can hold hready low
  logic         other_slave_wait;
  assign ahb_hready = ahb_hreadyout & ~other_slave_wait;

  dmas_slice dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .echo_valid    (echo_valid),
    .echo_ready    (echo_ready),
    .echo_data     (echo_data),
    .dly_valid     (dly_valid),
    .dly_ready     (dly_ready),
    .dly_data      (dly_data),
    .pix_valid     (pix_valid),
    .pix_ready     (pix_ready),
    .pix_data      (pix_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run selection
  string   test_name;
  int      seed;

  // The clocks wait for this flag. It has an initial value, because gate
  // level runs fill the bench's other variables with random values.
  bit      clocks_ready = 1'b0;

  // Clocks, all on the 1 ps grid
  int      core_period_ps;
  int      hclk_period_ps;
  real     core_period;
  real     hclk_period;
  real     core_high;
  real     hclk_high;
  real     hclk_start;
  real     hclk_stretch;

  // Verdict
  int      failures;
  int      pixels_checked;
  int      registers_checked;

  // Random streams, one per process so that runs repeat exactly
  longint unsigned data_state;
  longint unsigned echo_state;
  longint unsigned delay_state;
  longint unsigned sink_state;
  longint unsigned bus_state;

  function automatic int unsigned next_random(inout longint unsigned state);
    longint unsigned x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    state = x;
    return x[31:0] ^ x[63:32];
  endfunction

  function automatic int pick(inout longint unsigned state, input int low, input int high);
    int unsigned value;
    value = next_random(state);
    return low + int'(value % (high - low + 1));
  endfunction

  function automatic bit chance(inout longint unsigned state, input int percent);
    int unsigned value;
    value = next_random(state);
    return (value % 100) < percent;
  endfunction

  function automatic logic [127:0] random_word(inout longint unsigned state);
    logic [127:0] word;
    for (int part = 0; part < 4; part++) begin
      word[32*part +: 32] = next_random(state);
    end
    return word;
  endfunction

  function automatic void fail(input string text);
    failures++;
    if (failures <= 20) $display("ERROR at %0.3f ns: %s", $realtime, text);
    if (failures == 20) begin
      $display("BENCH FAIL stopped after 20 errors");
      $finish;
    end
  endfunction

  function automatic void finish_run();
    $display("checked %0d pixels and %0d register values", pixels_checked, registers_checked);
    if (failures == 0 && pixels_checked + registers_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", failures);
    end
    $finish;
  endfunction

  // Signed square root table, floor(sqrt(abs(x) * 256)) with the sign of x
  int root_table[16384];

  function automatic int isqrt(input int value);
    int root;
    root = int'($floor($sqrt(real'(value))));
    while (root * root > value) root--;
    while ((root + 1) * (root + 1) <= value) root++;
    return root;
  endfunction

  function automatic int delay_beat_count(input int pixels);
    return 64 * ((pixels - 1) / LANES) + (pixels - 1) % LANES + 64;
  endfunction

  // Clocks
  initial begin
    core_clk = 1'b0;
    wait (clocks_ready);
    #0.2;
    forever begin
      core_clk = 1'b1;
      #(core_high);
      core_clk = 1'b0;
      #(core_period - core_high);
    end
  end

  // A low phase may be stretched by up to one core period to move hclk
  // against core_clk. The slave is synchronous, so a longer cycle is legal.
  initial begin
    hclk = 1'b0;
    hclk_stretch = 0.0;
    wait (clocks_ready);
    #(hclk_start);
    forever begin
      hclk = 1'b1;
      #(hclk_high);
      hclk = 1'b0;
      #(hclk_period - hclk_high + hclk_stretch);
      hclk_stretch = 0.0;
    end
  end

  // ---------------------------------------------------------------------
  // Lines and expected pixels

  logic [127:0] echo_stream[$];
  logic [127:0] delay_stream[$];
  logic [63:0]  expect_beat[$];
  bit           expect_unspecified[$];
  int           expect_line[$];

  int           line_pixels[$];
  int           line_beats[$];
  int           line_echo_base[$];
  int           line_delay_base[$];
  int           line_errors[$];
  bit           line_started[$];
  bit           line_closed[$];
  bit           line_dropped[$];
  int           line_echo_count[$];
  int           line_delay_count[$];
  int           line_pixel_count[$];
  int           line_stalls[$];
  longint       line_first_edge[$];
  longint       line_end_edge[$];
  int           lines_closed;

  // Line being built
  int           build_pixels;
  int           build_beats;
  logic [15:0]  build_entry[];
  logic [13:0]  build_sample[];

  function automatic void begin_line(input int pixels, input int beats);
    build_pixels = pixels;
    build_beats = beats;
    build_entry = new[pixels * CHANNELS];
    build_sample = new[CHANNELS * 8 * beats];
    foreach (build_sample[i]) build_sample[i] = 14'(next_random(data_state));
    foreach (build_entry[i]) build_entry[i] = 16'h0000;
  endfunction

  function automatic void set_entry(input int pixel, input int channel, input int index, input int fraction);
    build_entry[pixel * CHANNELS + channel] = {12'(index), 4'(fraction)};
  endfunction

  function automatic int entry_index(input int pixel, input int channel);
    return int'(build_entry[pixel * CHANNELS + channel][15:4]);
  endfunction

  // Four receive lines interleaved by depth. The two-way delay to a channel
  // is z + sqrt(z^2 + dx^2) in samples, with dx clipped at z/2 (f-number 1)
  // to model an aperture that grows with depth.
  function automatic void shape_focus(input real first_depth, input real depth_step);
    real z;
    real lateral;
    real delay;
    int  index;
    for (int pixel = 0; pixel < build_pixels; pixel++) begin
      z = first_depth + depth_step * real'(pixel / 4);
      for (int channel = 0; channel < channel_count; channel++) begin
        lateral = (real'(channel) - 31.5) * 7.8 - (real'(pixel % 4) - 1.5) * 3.9;
        if (lateral < 0.0) lateral = -lateral;
        if (lateral > z / 2.0) lateral = z / 2.0;
        delay = z + $sqrt(z * z + lateral * lateral);
        index = int'($floor(delay));
        set_entry(pixel, channel, index, int'($floor((delay - real'(index)) * 16.0)));
      end
    end
  endfunction

  // Base beat rising by rate_num/rate_den per pixel, plus an offset of up
  // to spread samples that is fixed per channel and receive line, plus a
  // little jitter.
  function automatic void shape_spread(input int first_beat, input int rate_num, input int rate_den, input int spread);
    int offset[4][CHANNELS];
    int index;
    int limit;
    limit = 8 * build_beats - 2;
    for (int line = 0; line < 4; line++) begin
      for (int channel = 0; channel < channel_count; channel++) begin
        offset[line][channel] = pick(data_state, 0, spread);
      end
    end
    for (int pixel = 0; pixel < build_pixels; pixel++) begin
      for (int channel = 0; channel < channel_count; channel++) begin
        index = 8 * (first_beat + pixel * rate_num / rate_den) + offset[pixel % 4][channel] + pick(data_state, 0, 7);
        if (index > limit) index = limit;
        set_entry(pixel, channel, index, pick(data_state, 0, 15));
      end
    end
  endfunction

  // Samples alternate between 8191 and -8192, so every root is +1448 or
  // -1448. Each lane alternates the sign of its pixels.
  function automatic void shape_swing();
    int group;
    int lane;
    for (int channel = 0; channel < channel_count; channel++) begin
      for (int index = 0; index < 8 * build_beats; index++) begin
        build_sample[channel * 8 * build_beats + index] = (index % 2 == 0) ? 14'h1FFF : 14'h2000;
      end
    end
    for (int pixel = 0; pixel < build_pixels; pixel++) begin
      group = pixel / LANES;
      lane = pixel % LANES;
      for (int channel = 0; channel < channel_count; channel++) begin
        set_entry(pixel, channel, 2 * group + (group + lane) % 2, 0);
      end
    end
  endfunction

  function automatic void shape_flat(input int index);
    for (int pixel = 0; pixel < build_pixels; pixel++) begin
      for (int channel = 0; channel < channel_count; channel++) begin
        set_entry(pixel, channel, index, pick(data_state, 0, 15));
      end
    end
  endfunction

  // Depths never decrease along a lane
  function automatic void keep_lanes_rising();
    for (int pixel = LANES; pixel < build_pixels; pixel++) begin
      for (int channel = 0; channel < channel_count; channel++) begin
        if (build_entry[pixel * CHANNELS + channel] < build_entry[(pixel - LANES) * CHANNELS + channel]) begin
          build_entry[pixel * CHANNELS + channel] = build_entry[(pixel - LANES) * CHANNELS + channel];
        end
      end
    end
  endfunction

  // Rules for legal traffic, applied to what the bench generates. A span of
  // 31 beat indices could be read as 32 beats, so we keep to 30 except in
  // the line that waits at the far edge of the window.
  function automatic int legal_breaches(input int widest_span);
    int breaches;
    int low[];
    int high[];
    int beat;
    int span_low;
    int span_high;
    breaches = 0;
    low = new[build_pixels];
    high = new[build_pixels];
    for (int pixel = 0; pixel < build_pixels; pixel++) begin
      low[pixel] = 1 << 20;
      high[pixel] = 0;
      for (int channel = 0; channel < channel_count; channel++) begin
        if (entry_index(pixel, channel) > 8 * build_beats - 2) breaches++;
        if (pixel >= LANES && build_entry[pixel * CHANNELS + channel] < build_entry[(pixel - LANES) * CHANNELS + channel]) breaches++;
        beat = (entry_index(pixel, channel) + 1) >> 3;
        if (beat < low[pixel]) low[pixel] = beat;
        if (beat > high[pixel]) high[pixel] = beat;
      end
    end
    for (int first = 0; first + 16 <= build_pixels; first++) begin
      span_low = low[first];
      span_high = high[first];
      for (int pixel = first; pixel < first + 16; pixel++) begin
        if (low[pixel] < span_low) span_low = low[pixel];
        if (high[pixel] > span_high) span_high = high[pixel];
      end
      if (span_high - span_low > widest_span) breaches++;
    end
    return breaches;
  endfunction

  function automatic int signed_sample(input logic [127:0] beat, input int position);
    logic [13:0] bits;
    bits = beat[14 * position +: 14];
    return int'($signed(bits));
  endfunction

  // Expected pixels of a line, computed from the beats that the sources
  // drive, by the pairwise sum over i < j of r_i * r_j
  function automatic void compute_expected(input int line);
    int          pixels;
    int          beats;
    int          lane;
    int          group;
    int          step;
    int          index;
    int          fraction;
    int          beat_index;
    int          position;
    int          low_sample;
    int          high_sample;
    int          x;
    int          channel_sum;
    int          errors;
    int          root[CHANNELS];
    longint      partial;
    bit          unspecified;
    logic [15:0] field;
    logic [127:0] beat;
    pixels = line_pixels[line];
    beats = line_beats[line];
    errors = 0;
    for (int pixel = 0; pixel < pixels; pixel++) begin
      lane = pixel % LANES;
      group = pixel / LANES;
      unspecified = 1'b0;
      for (int channel = 0; channel < channel_count; channel++) begin
        step = 64 * group + lane + channel;
        field = delay_stream[line_delay_base[line] + step][16 * lane +: 16];
        index = int'(field[15:4]);
        fraction = int'(field[3:0]);
        if (index > 8 * beats - 2) begin
          unspecified = 1'b1;
          errors++;
          root[channel] = 0;
        end else begin
          beat_index = (index + 1) >> 3;
          position = (index + 1) & 7;
          beat = echo_stream[line_echo_base[line] + 64 * beat_index + channel];
          low_sample = signed_sample(beat, position);
          high_sample = signed_sample(beat, position + 1);
          x = low_sample + ((fraction * (high_sample - low_sample) + 8) >>> 4);
          root[channel] = root_table[x + 8192];
        end
      end
      channel_sum = 0;
      partial = 0;
      for (int i = 0; i < channel_count; i++) begin
        channel_sum += root[i];
        for (int j = i + 1; j < channel_count; j++) begin
          partial += longint'(root[i]) * longint'(root[j]);
        end
      end
      expect_beat.push_back({10'(pixel), 18'(channel_sum), 36'(partial)});
      expect_unspecified.push_back(unspecified);
      expect_line.push_back(line);
    end
    line_errors[line] = errors;
  endfunction

  function automatic int add_line_record(input int pixels, input int beats);
    line_pixels.push_back(pixels);
    line_beats.push_back(beats);
    line_echo_base.push_back(echo_stream.size());
    line_delay_base.push_back(delay_stream.size());
    line_errors.push_back(0);
    line_started.push_back(1'b0);
    line_closed.push_back(1'b0);
    line_dropped.push_back(1'b0);
    line_echo_count.push_back(0);
    line_delay_count.push_back(0);
    line_pixel_count.push_back(0);
    line_stalls.push_back(0);
    line_first_edge.push_back(0);
    line_end_edge.push_back(0);
    return line_pixels.size() - 1;
  endfunction

  // Turns the line being built into beats on the two source queues. Sample 0
  // of beat 0, bits 127:126 and the fields of idle lanes get random values,
  // which the slice must ignore.
  function automatic void commit_line(input bit legal, output int line);
    logic [127:0] word;
    int           beat_samples;
    int           index;
    int           lane_pixel;
    int           channel;
    if (legal && legal_breaches(30) != 0) begin
      fail($sformatf("bench generator broke the traffic rules %0d times", legal_breaches(30)));
    end
    line = add_line_record(build_pixels, build_beats);
    beat_samples = 8 * build_beats;
    for (int beat_index = 0; beat_index < build_beats; beat_index++) begin
      for (int channel_now = 0; channel_now < channel_count; channel_now++) begin
        word = random_word(data_state);
        for (int position = 0; position < 9; position++) begin
          index = 8 * beat_index - 1 + position;
          if (index >= 0) word[14 * position +: 14] = build_sample[channel_now * beat_samples + index];
        end
        echo_stream.push_back(word);
      end
    end
    for (int step = 0; step < delay_beat_count(build_pixels); step++) begin
      word = random_word(data_state);
      for (int lane = 0; lane < LANES; lane++) begin
        if (step >= lane) begin
          lane_pixel = LANES * ((step - lane) / 64) + lane;
          channel = (step - lane) % 64;
          if (lane_pixel < build_pixels) word[16 * lane +: 16] = build_entry[lane_pixel * CHANNELS + channel];
        end
      end
      delay_stream.push_back(word);
    end
    compute_expected(line);
  endfunction

  // Lines are built by one process, so that the builders are compiled once
  event        line_go;
  event        line_done;
  int          request_shape;
  int          request_pixels;
  int          request_beats;
  int          request_value[4];
  string       request_case;
  int          request_line;

  initial begin
    forever begin
      @(line_go);
      build_line();
      -> line_done;
    end
  end

  task automatic make_line(input int shape, input int pixels, input int beats, input int first, input int second,
                           input int third, input int fourth, output int line);
    request_shape = shape;
    request_pixels = pixels;
    request_beats = beats;
    request_value = '{first, second, third, fourth};
    -> line_go;
    @(line_done);
    line = request_line;
  endtask

  task automatic make_case(input string name, output int line);
    request_shape = CASE;
    request_case = name;
    -> line_go;
    @(line_done);
    line = request_line;
  endtask

  function automatic void build_line();
    if (request_shape == CASE) begin
      load_case(request_case, request_line);
      return;
    end
    begin_line(request_pixels, request_beats);
    case (request_shape)
      FOCUS: shape_focus(real'(request_value[0]) / 100.0, real'(request_value[1]) / 100.0);
      SPREAD: begin
        shape_spread(request_value[0], request_value[1], request_value[2], request_value[3]);
        keep_lanes_rising();
      end
      SWING: shape_swing();
      FLAT: begin
        shape_flat(request_value[0]);
        keep_lanes_rising();
      end
      WINDOW: begin
        // Entries climb through the whole echo, the last pixel reads
        // n = 8E - 2 on every channel, and one entry of the last pixel of
        // lane 6 has n = 8E - 1.
        shape_spread(0, 152, 100, 32);
        keep_lanes_rising();
        for (int channel = 0; channel < channel_count; channel++) set_entry(request_pixels - 1, channel, 8 * request_beats - 2, pick(data_state, 0, 15));
        if (legal_breaches(30) != 0) fail("bench generator broke the traffic rules on the window line");
        set_entry(request_pixels - 2, 17, 8 * request_beats - 1, 9);
      end
      FAR: begin
        // Every entry reads beat K, except lane 0's pixels 16 and 24 on one
        // channel, which read beat K + 31. Pixels 16 to 31 then span the
        // whole window.
        for (int pixel = 0; pixel < build_pixels; pixel++) begin
          for (int channel = 0; channel < channel_count; channel++) begin
            set_entry(pixel, channel, 8 * request_value[0] - 1 + pick(data_state, 0, 7), pick(data_state, 0, 15));
          end
        end
        set_entry(16, request_value[1], 8 * (request_value[0] + 31) - 1 + pick(data_state, 0, 7), pick(data_state, 0, 15));
        set_entry(24, request_value[1], 8 * (request_value[0] + 31) - 1 + pick(data_state, 0, 7), pick(data_state, 0, 15));
        keep_lanes_rising();
        if (legal_breaches(31) != 0) fail("bench generator broke the traffic rules on the far-edge line");
      end
      default: fail("unknown line shape");
    endcase
    commit_line(request_shape != WINDOW && request_shape != FAR && (request_shape != FLAT || request_value[0] <= 8 * request_beats - 2),
                request_line);
  endfunction

  // Vectors from the reference model, checked against the bench's own sums
  logic [127:0] case_echo[0:4095];
  logic [127:0] case_delay[0:1023];
  logic [67:0]  case_pixel[0:255];
  logic [31:0]  case_line[0:2];

  function automatic void load_case(input string name, output int line);
    int pixels;
    int beats;
    int first;
    $readmemh({"tests/cases/", name, ".line.hex"}, case_line);
    $readmemh({"tests/cases/", name, ".echo.hex"}, case_echo);
    $readmemh({"tests/cases/", name, ".dly.hex"}, case_delay);
    $readmemh({"tests/cases/", name, ".pix.hex"}, case_pixel);
    pixels = int'(case_line[0]);
    beats = int'(case_line[1]);
    if (pixels < 1 || pixels > 256 || beats < 1 || 64 * beats > 4096 || delay_beat_count(pixels) > 1024) begin
      fail($sformatf("case %s has a geometry the bench cannot hold (P = %0d, E = %0d)", name, pixels, beats));
      finish_run();
    end
    line = add_line_record(pixels, beats);
    for (int i = 0; i < 64 * beats; i++) echo_stream.push_back(case_echo[i]);
    for (int i = 0; i < delay_beat_count(pixels); i++) delay_stream.push_back(case_delay[i]);
    first = expect_beat.size();
    compute_expected(line);
    if (line_errors[line] != int'(case_line[2])) begin
      fail($sformatf("case %s: the bench counts %0d window errors, the model %0d", name, line_errors[line], case_line[2]));
    end
    for (int pixel = 0; pixel < pixels; pixel++) begin
      if (case_pixel[pixel][64] != expect_unspecified[first + pixel] ||
          (!expect_unspecified[first + pixel] && case_pixel[pixel][63:0] != expect_beat[first + pixel])) begin
        fail($sformatf("case %s pixel %0d: bench expects %h, model %h", name, pixel, expect_beat[first + pixel], case_pixel[pixel]));
      end
    end
  endfunction

  // ---------------------------------------------------------------------
  // Core-side sources, sink and monitor

  // Source and sink settings, written by the test
  bit       echo_on;
  bit       delay_on;
  int       echo_percent;
  int       delay_percent;
  int       ready_percent;
  bit       ready_hold_low;
  int       echo_limit;
  int       echo_release_after;
  int       echo_release_cycles;
  int       echo_release_wait;
  bit       release_delay_taken;
  bit       release_echo_taken;
  bit       flush_request;
  bit       timing_on;
  bit       backpressure_watch;

  // Port copies taken at the falling edge, when the outputs are settled
  logic        echo_ready_seen;
  logic        dly_ready_seen;
  logic        pix_valid_seen;
  logic [63:0] pix_data_seen;

  always @(negedge core_clk) begin
    echo_ready_seen = echo_ready;
    dly_ready_seen = dly_ready;
    pix_valid_seen = pix_valid;
    pix_data_seen = pix_data;
  end

  // Monitor state
  longint   core_edge;
  realtime  last_core_rise;
  int       reset_edges;
  bit       core_quiet;
  int       echo_next;
  int       delay_next;
  int       echo_on_port;
  int       delay_on_port;
  int       echo_owner;
  int       delay_owner;
  int       pixel_next;
  int       echo_taken;
  int       delay_taken;
  int       pixels_taken;
  bit       stall_before;
  logic [63:0] data_before;
  int       delay_idle_edges;
  int       stalled_edges;
  int       echo_during_stop;
  longint   delay_edges[$];
  longint   pixel_edges[$];

  function automatic string pixel_text(input logic [63:0] beat);
    return $sformatf("seq %0d S %0d y %0d", beat[63:54], $signed(beat[53:36]), $signed(beat[35:0]));
  endfunction

  // First beat of a line: its START must have been written, and the line
  // before it must have ended at an earlier edge.
  function automatic void check_line_start(input int line, input string stream);
    line_first_edge[line] = core_edge;
    if (!line_started[line]) begin
      fail($sformatf("%s beat of line %0d taken before its START", stream, line));
    end
    if (line > 0 && !line_dropped[line - 1]) begin
      if (!line_closed[line - 1]) begin
        fail($sformatf("%s beat of line %0d taken at edge %0d while line %0d has not ended (echo %0d/%0d, delay %0d/%0d, pixels %0d/%0d)",
                       stream, line, core_edge, line - 1, line_echo_count[line - 1], 64 * line_beats[line - 1],
                       line_delay_count[line - 1], delay_beat_count(line_pixels[line - 1]),
                       line_pixel_count[line - 1], line_pixels[line - 1]));
      end
    end
  endfunction

  function automatic void note_progress(input int line);
    if (!line_closed[line] && !line_dropped[line] &&
        line_echo_count[line] == 64 * line_beats[line] &&
        line_delay_count[line] == delay_beat_count(line_pixels[line]) &&
        line_pixel_count[line] == line_pixels[line]) begin
      line_closed[line] = 1'b1;
      line_end_edge[line] = core_edge;
      lines_closed++;
    end
  endfunction

  function automatic void take_echo(input int index);
    while (echo_owner < line_pixels.size() && index >= line_echo_base[echo_owner] + 64 * line_beats[echo_owner]) echo_owner++;
    if (echo_owner >= line_pixels.size() || index < line_echo_base[echo_owner]) begin
      fail($sformatf("echo beat %0d taken with no line to hold it", index));
      return;
    end
    if (line_echo_count[echo_owner] == 0 && line_delay_count[echo_owner] == 0) check_line_start(echo_owner, "echo");
    if (index != line_echo_base[echo_owner] + line_echo_count[echo_owner]) begin
      fail($sformatf("echo beat %0d taken out of order", index));
    end
    line_echo_count[echo_owner]++;
    echo_taken++;
    note_progress(echo_owner);
  endfunction

  function automatic void take_delay(input int index);
    while (delay_owner < line_pixels.size() && index >= line_delay_base[delay_owner] + delay_beat_count(line_pixels[delay_owner])) delay_owner++;
    if (delay_owner >= line_pixels.size() || index < line_delay_base[delay_owner]) begin
      fail($sformatf("delay beat %0d taken with no line to hold it", index));
      return;
    end
    if (line_delay_count[delay_owner] == 0 && line_echo_count[delay_owner] == 0) check_line_start(delay_owner, "delay");
    line_delay_count[delay_owner]++;
    delay_taken++;
    if (timing_on) delay_edges.push_back(core_edge);
    note_progress(delay_owner);
  endfunction

  function automatic void take_pixel(input logic [63:0] beat);
    int line;
    logic [63:0] expected;
    if (pixel_next >= expect_beat.size()) begin
      fail($sformatf("pixel beat %h with no pixel expected (%s)", beat, pixel_text(beat)));
      return;
    end
    line = expect_line[pixel_next];
    expected = expect_beat[pixel_next];
    if (beat[63:54] != expected[63:54]) begin
      fail($sformatf("line %0d pixel %0d: sequence number %0d, expected %0d", line, line_pixel_count[line], beat[63:54], expected[63:54]));
    end else if (!expect_unspecified[pixel_next] && beat != expected) begin
      fail($sformatf("line %0d pixel %0d: got %s, expected %s", line, line_pixel_count[line], pixel_text(beat), pixel_text(expected)));
    end
    pixels_checked++;
    line_pixel_count[line]++;
    pixel_next++;
    pixels_taken++;
    if (timing_on) pixel_edges.push_back(core_edge);
    note_progress(line);
  endfunction

  always @(posedge core_clk) begin
    bit echo_transfer;
    bit delay_transfer;
    bit pixel_transfer;
    bit stall;

    core_edge++;
    last_core_rise = $realtime;

    // Core reset seen at this edge. The streams must be low from the third
    // edge after core_rst_n falls, so from the fourth edge no beat may pass.
    if (!core_rst_n) begin
      if (reset_edges < 1000) reset_edges++;
    end else begin
      reset_edges = 0;
    end
    if (reset_edges >= 4) core_quiet = 1'b1;

    echo_transfer = echo_valid && echo_ready_seen;
    delay_transfer = dly_valid && dly_ready_seen;
    pixel_transfer = pix_valid_seen && pix_ready;
    stall = pix_valid_seen && !pix_ready;

    if (core_quiet) begin
      if (echo_ready_seen) fail($sformatf("echo_ready high at edge %0d, %0d edges into or after a core reset", core_edge, reset_edges));
      if (dly_ready_seen) fail($sformatf("dly_ready high at edge %0d, %0d edges into or after a core reset", core_edge, reset_edges));
      if (pix_valid_seen) fail($sformatf("pix_valid high at edge %0d, %0d edges into or after a core reset", core_edge, reset_edges));
    end else begin
      // pix_valid and its data hold until the transfer
      if (stall_before && core_rst_n && reset_edges == 0) begin
        if (!pix_valid_seen) fail($sformatf("pix_valid fell at edge %0d before its beat was taken", core_edge));
        else if (pix_data_seen != data_before) fail($sformatf("pix_data changed at edge %0d while pix_ready was low", core_edge));
      end
      if (echo_transfer) take_echo(echo_on_port);
      if (delay_transfer) take_delay(delay_on_port);
      if (pixel_transfer) take_pixel(pix_data_seen);
      if (stall && core_rst_n && pixel_next < expect_line.size()) line_stalls[expect_line[pixel_next]]++;
    end
    stall_before = stall && !core_quiet;
    data_before = pix_data_seen;

    // The echo stream must stop while the delay stream is stopped by a full output
    delay_idle_edges = (dly_valid && !delay_transfer) ? delay_idle_edges + 1 : 0;
    stalled_edges = stall ? stalled_edges + 1 : 0;
    if (backpressure_watch && delay_idle_edges > 64 && stalled_edges > 64 && echo_transfer) echo_during_stop++;

    // The echo beat held at echo_limit is released a set number of edges
    // after both a chosen delay beat and the echo beat before it are taken,
    // whichever comes later
    if (echo_release_after >= 0) begin
      if (delay_transfer && delay_on_port == echo_release_after) release_delay_taken = 1'b1;
      if (echo_transfer && echo_on_port == echo_limit - 1) release_echo_taken = 1'b1;
      if (echo_release_wait < 0 && release_delay_taken && release_echo_taken) echo_release_wait = echo_release_cycles;
      else if (echo_release_wait > 0) echo_release_wait--;
      if (echo_release_wait == 0) begin
        echo_limit = 1 << 30;
        echo_release_after = -1;
        echo_release_wait = -1;
        release_delay_taken = 1'b0;
        release_echo_taken = 1'b0;
      end
    end

    // Next beats on the sources. A beat once offered stays until taken.
    if (flush_request) begin
      echo_valid <= #DRIVE_DELAY 1'b0;
      dly_valid <= #DRIVE_DELAY 1'b0;
      echo_next = echo_stream.size();
      delay_next = delay_stream.size();
      flush_request = 1'b0;
    end else begin
      if (!echo_valid || echo_transfer) begin
        if (echo_on && echo_next < echo_stream.size() && echo_next < echo_limit && chance(echo_state, echo_percent)) begin
          echo_valid <= #DRIVE_DELAY 1'b1;
          echo_data <= #DRIVE_DELAY echo_stream[echo_next];
          echo_on_port = echo_next;
          echo_next++;
        end else begin
          echo_valid <= #DRIVE_DELAY 1'b0;
          echo_data <= #DRIVE_DELAY random_word(echo_state);
        end
      end
      if (!dly_valid || delay_transfer) begin
        if (delay_on && delay_next < delay_stream.size() && chance(delay_state, delay_percent)) begin
          dly_valid <= #DRIVE_DELAY 1'b1;
          dly_data <= #DRIVE_DELAY delay_stream[delay_next];
          delay_on_port = delay_next;
          delay_next++;
        end else begin
          dly_valid <= #DRIVE_DELAY 1'b0;
          dly_data <= #DRIVE_DELAY random_word(delay_state);
        end
      end
    end
    pix_ready <= #DRIVE_DELAY !ready_hold_low && chance(sink_state, ready_percent);
  end

  // ---------------------------------------------------------------------
  // AHB-Lite master

  int       fabric_reset_edges;

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (fabric_reset_edges < 1000) fabric_reset_edges++;
    end else begin
      fabric_reset_edges = 0;
    end
  end

  // While hresetn is low the slave shows OKAY with hreadyout high. The first
  // edge in reset is not judged, since the outputs start from any value.
  always @(negedge hclk) begin
    if (!hresetn && fabric_reset_edges >= 2) begin
      if (!ahb_hreadyout || ahb_hresp) fail($sformatf("hreadyout %b hresp %b while hresetn is low", ahb_hreadyout, ahb_hresp));
    end
  end

  task automatic bus_idle();
    ahb_hsel <= #DRIVE_DELAY 1'b0;
    ahb_htrans <= #DRIVE_DELAY 2'b00;
    ahb_haddr <= #DRIVE_DELAY 12'(next_random(bus_state));
    ahb_hwrite <= #DRIVE_DELAY 1'(next_random(bus_state));
    ahb_hsize <= #DRIVE_DELAY 3'b010;
  endtask

  // One transfer, entered just after a rising hclk edge. The data phase
  // must end in one cycle with OKAY, or in two with ERROR.
  task automatic bus_transfer(input bit select, input logic [1:0] kind, input bit write, input logic [11:0] address,
                              input logic [2:0] size, input logic [31:0] write_data, input bit expect_error,
                              output logic [31:0] read_data);
    logic        ready_now;
    logic        response_now;
    logic [31:0] data_now;
    logic        first_response;
    int          cycles;
    ahb_hsel <= #DRIVE_DELAY select;
    ahb_htrans <= #DRIVE_DELAY kind;
    ahb_hwrite <= #DRIVE_DELAY write;
    ahb_haddr <= #DRIVE_DELAY address;
    ahb_hsize <= #DRIVE_DELAY size;
    @(posedge hclk);
    bus_idle();
    ahb_hwdata <= #DRIVE_DELAY write ? write_data : next_random(bus_state);
    cycles = 0;
    first_response = 1'b0;
    do begin
      @(negedge hclk);
      ready_now = ahb_hreadyout;
      response_now = ahb_hresp;
      data_now = ahb_hrdata;
      @(posedge hclk);
      cycles++;
      if (cycles == 1) first_response = response_now;
    end while (!ready_now && cycles < 8);
    read_data = data_now;
    if (expect_error) begin
      if (cycles != 2 || !first_response || !response_now) begin
        fail($sformatf("%s at %h: expected a two-cycle ERROR, saw %0d cycles, hresp %b then %b",
                       write ? "write" : "read", address, cycles, first_response, response_now));
      end
    end else if (cycles != 1 || response_now) begin
      fail($sformatf("%s at %h: expected OKAY with no wait state, saw %0d cycles, hresp %b",
                     write ? "write" : "read", address, cycles, response_now));
    end
  endtask

  // Transfers are made by one process, so that the master is compiled once.
  // A call returns in the time step of the edge that ends the data phase.
  event        bus_go;
  event        bus_done;
  bit          bus_select;
  logic [1:0]  bus_kind;
  bit          bus_write;
  logic [11:0] bus_address;
  logic [2:0]  bus_size;
  logic [31:0] bus_data;
  bit          bus_expect_error;
  logic [31:0] bus_result;

  initial begin
    forever begin
      @(bus_go);
      @(posedge hclk);
      bus_transfer(bus_select, bus_kind, bus_write, bus_address, bus_size, bus_data, bus_expect_error, bus_result);
      -> bus_done;
    end
  end

  task automatic bus_call(input bit select, input logic [1:0] kind, input bit write, input logic [11:0] address,
                          input logic [2:0] size, input logic [31:0] data, input bit expect_error, output logic [31:0] result);
    bus_select = select;
    bus_kind = kind;
    bus_write = write;
    bus_address = address;
    bus_size = size;
    bus_data = data;
    bus_expect_error = expect_error;
    -> bus_go;
    @(bus_done);
    result = bus_result;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    bus_call(1'b1, 2'b10, 1'b1, address, 3'b010, value, 1'b0, ignored);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] value);
    bus_call(1'b1, 2'b10, 1'b0, address, 3'b010, 32'h0, 1'b0, value);
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_reg(address, value);
    registers_checked++;
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  task automatic wait_hclk(input int cycles);
    repeat (cycles) @(posedge hclk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Reads STATUS until (STATUS & mask) == value
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int reads, input string what);
    logic [31:0] status;
    int          count;
    count = 0;
    do begin
      read_reg(STATUS, status);
      count++;
    end while ((status & mask) != value && count < reads);
    if ((status & mask) != value) begin
      fail($sformatf("STATUS stayed %h waiting for %s", status, what));
      finish_run();
    end
  endtask

  // The hclk sweep aims at the edge that ends a START written right after
  task automatic set_geometry(input int line);
    sweep_hclk_phase(START_EVENT, 9);
    write_reg(PIXELS, 32'(line_pixels[line] - 1));
    write_reg(BEATS, 32'(line_beats[line] - 1));
  endtask

  // A START that the slice must accept. Streams may run again after it.
  task automatic start_line(input int line);
    line_started[line] = 1'b1;
    core_quiet = 1'b0;
    write_reg(CTRL, 32'h1);
  endtask

  task automatic start_when_free(input int line);
    wait_status(32'h1 << START_BUSY, 32'h0, 5000, "START_BUSY to clear");
    set_geometry(line);
    start_line(line);
  endtask

  task automatic wait_lines_closed(input int count, input int max_cycles, input string what);
    int cycles;
    cycles = 0;
    while (lines_closed < count && cycles < max_cycles) begin
      @(posedge core_clk);
      cycles++;
    end
    if (lines_closed < count) begin
      fail($sformatf("%s: %0d of %0d lines ended after %0d cycles (pixels %0d, echo %0d, delay %0d)",
                     what, lines_closed, count, cycles, pixels_taken, echo_taken, delay_taken));
      finish_run();
    end
  endtask

  task automatic wait_pixels(input int count, input int max_cycles);
    int cycles;
    cycles = 0;
    while (pixels_taken < count && cycles < max_cycles) begin
      @(posedge core_clk);
      cycles++;
    end
    if (pixels_taken < count) begin
      fail($sformatf("only %0d of %0d pixel beats after %0d cycles", pixels_taken, count, cycles));
      finish_run();
    end
  endtask

  // Status of an ended line: counters describe the last line to start
  task automatic check_after_lines(input int done, input int last_line, input bit echo_wait_zero);
    wait_hclk(REFRESH_CYCLES);
    expect_reg(STATUS, (line_errors[last_line] != 0) ? (32'h1 << WINDOW_ERROR) : 32'h0, "STATUS after the lines");
    expect_reg(LINES_DONE, 32'(done), "LINES_DONE");
    expect_reg(WINDOW_ERRORS, 32'(line_errors[last_line]), "WINDOW_ERRORS");
    expect_reg(OUTPUT_STALL, 32'(line_stalls[last_line]), "OUTPUT_STALL");
    if (echo_wait_zero) expect_reg(ECHO_WAIT, 32'h0, "ECHO_WAIT");
  endtask

  // Drops the lines that a core reset abandoned, and the beats still queued
  // for them at the sources.
  task automatic abandon_lines();
    for (int line = 0; line < line_pixels.size(); line++) begin
      if (!line_closed[line]) line_dropped[line] = 1'b1;
    end
    pixel_next = expect_beat.size();
    flush_request = 1'b1;
    while (flush_request) @(posedge core_clk);
    @(posedge core_clk);
  endtask

  // core_rst_n changes only between core_clk edges, so the edge count
  // after it is exact.
  task automatic set_core_reset(input logic level);
    int offset;
    offset = core_phase_ps($realtime);
    if (offset < EDGE_GUARD_PS || offset > core_period_ps - EDGE_GUARD_PS) #(real'(core_period_ps / 2) / 1000.0);
    core_rst_n = level;
  endtask

  task automatic pulse_core_reset(input int hold_cycles);
    set_core_reset(1'b0);
    wait_core(hold_cycles);
    sweep_core_reset(1'b1);
  endtask

  // Power-up with both resets, then a write and a read in the first hclk
  // cycle after hresetn rises.
  task automatic power_up();
    logic [31:0] value;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    wait_hclk(6);
    if (sweep_on) begin
      sweep_core_reset(1'b1);
    end else begin
      #0.37;
      set_core_reset(1'b1);
    end
    @(posedge hclk);
    hresetn <= #DRIVE_DELAY 1'b1;
    first_cycle_access(12'h123, value);
    registers_checked++;
    if (value !== 32'h123) fail($sformatf("PIXELS written in the first cycle after hresetn rose reads %h", value));
    wait_status(32'h1 << CORE_RESET, 32'h0, 40, "the core to leave reset");
    write_reg(PIXELS, 32'h0);
  endtask

  // Entered in the time step of the rising hclk edge that releases hresetn.
  // The write's address phase is in the first cycle after the release, and
  // the read of the same register follows back to back.
  task automatic first_cycle_access(input logic [31:0] value, output logic [31:0] read_back);
    logic ready_now;
    logic response_now;
    ahb_hsel <= #DRIVE_DELAY 1'b1;
    ahb_htrans <= #DRIVE_DELAY 2'b10;
    ahb_hwrite <= #DRIVE_DELAY 1'b1;
    ahb_haddr <= #DRIVE_DELAY PIXELS;
    ahb_hsize <= #DRIVE_DELAY 3'b010;
    @(posedge hclk);
    ahb_hwdata <= #DRIVE_DELAY value;
    ahb_hwrite <= #DRIVE_DELAY 1'b0;
    @(negedge hclk);
    ready_now = ahb_hreadyout;
    response_now = ahb_hresp;
    @(posedge hclk);
    if (!ready_now || response_now) fail("write in the first cycle after hresetn rose did not end with OKAY");
    bus_idle();
    @(negedge hclk);
    ready_now = ahb_hreadyout;
    response_now = ahb_hresp;
    read_back = ahb_hrdata;
    @(posedge hclk);
    if (!ready_now || response_now) fail("read after the first write did not end with OKAY");
  endtask

  // ---------------------------------------------------------------------
  // Phase between the clocks

  // hclk is within 1 ps of four core periods at 833 ps, so it would meet
  // core_clk at one phase for a whole run. We move it on purpose. hclk
  // starts at a time drawn from the test name and seed, and a stretched
  // low phase puts the edge that ends the next START, or the first edge
  // after a fabric reset's release, in a chosen eighth of the core period.
  // core_rst_n is released in a chosen eighth too. Each kind of event walks
  // the eighths with a stride of 3 from a random first one.
  //
  // The workload keeps one fixed schedule, because its START crossing sets
  // where the delay stream begins in the write-slot frame, and that moves
  // the line by one cycle (18,750 or 18,751).
  bit      sweep_on;
  longint unsigned phase_state;
  int      sweep_steps[3];
  int      sweep_first[3];

  // Crossing events seen at the ports, counted per eighth of the core period
  int      phase_events[3][8];
  bit      start_address;
  logic    hready_seen;
  logic    hresetn_before;

  // Time since the last core_clk rise, in ps
  function automatic int core_phase_ps(input realtime at);
    longint elapsed;
    elapsed = longint'($rtoi((at - last_core_rise) * 1000.0 + 0.5));
    return int'(elapsed % longint'(core_period_ps));
  endfunction

  function automatic void note_phase(input int kind);
    phase_events[kind][core_phase_ps($realtime) * 8 / core_period_ps]++;
  endfunction

  // A random time within one eighth of the core period, kept inside the limits
  function automatic int time_in_eighth(input int eighth, input int low_limit, input int high_limit);
    int low;
    int high;
    low = (eighth * core_period_ps + 7) / 8;
    high = ((eighth + 1) * core_period_ps - 1) / 8;
    if (low < low_limit) low = low_limit;
    if (high > high_limit) high = high_limit;
    if (low > high) return (eighth < 4) ? low : high;
    return pick(phase_state, low, high);
  endfunction

  function automatic int next_eighth(input int kind);
    int eighth;
    eighth = (sweep_first[kind] + 3 * sweep_steps[kind]) % 8;
    sweep_steps[kind]++;
    return eighth;
  endfunction

  // Moves the next hclk edge so that the edge edges_ahead after it, which
  // carries the caller's event, lands in the next eighth of the sweep. Each
  // hclk cycle moves 3,333 ps modulo the core period against core_clk.
  // Entered with the bus idle, and returns in the time step of the moved edge.
  task automatic sweep_hclk_phase(input int kind, input int edges_ahead);
    int target;
    int natural;
    int drift;
    if (!sweep_on) return;
    @(posedge hclk);
    target = time_in_eighth(next_eighth(kind), 0, core_period_ps - 1);
    drift = int'((longint'(edges_ahead) * hclk_period_ps) % core_period_ps);
    target = (target - drift + core_period_ps) % core_period_ps;
    natural = core_phase_ps($realtime + hclk_period);
    hclk_stretch = real'((target - natural + core_period_ps) % core_period_ps) / 1000.0;
    @(posedge hclk);
    if (core_phase_ps($realtime) != target) fail($sformatf("hclk rose %0d ps after core_clk, not %0d", core_phase_ps($realtime), target));
  endtask

  task automatic sweep_core_reset(input logic level);
    int target;
    target = time_in_eighth(next_eighth(CORE_EVENT), EDGE_GUARD_PS, core_period_ps - EDGE_GUARD_PS);
    #(real'((target - core_phase_ps($realtime) + core_period_ps) % core_period_ps) / 1000.0);
    set_core_reset(level);
  endtask

  // Crossing events: the hclk edge that ends a START write, a change of
  // core_rst_n, and the first hclk edge that sees hresetn changed
  always @(negedge hclk) hready_seen = ahb_hready;

  always @(posedge hclk) begin
    if (start_address && hready_seen === 1'b1 && hresetn && ahb_hwdata[0]) note_phase(START_EVENT);
    if (hready_seen === 1'b1) begin
      start_address = ahb_hsel && ahb_htrans[1] && ahb_hwrite && ahb_haddr == CTRL && ahb_hsize == 3'b010 && hresetn;
    end
    if (hresetn !== hresetn_before) note_phase(FABRIC_EVENT);
    hresetn_before = hresetn;
  end

  always @(core_rst_n) begin
    if ($realtime > 0.0) note_phase(CORE_EVENT);
  end

  // Prints the eighths seen. The crossing runs must see hclk edges in all
  // eight, and core_rst_n changes in six or more where they pulse it.
  function automatic void report_phases();
    string names[3];
    string counts;
    int    seen;
    int    total;
    int    fabric_seen;
    int    core_seen;
    int    fabric_needed;
    int    core_needed;
    names = '{"START", "core_rst_n", "hresetn"};
    $display("PHASES events per eighth of the core period, 0 to 7");
    for (int kind = 0; kind < 3; kind++) begin
      counts = "";
      total = 0;
      for (int eighth = 0; eighth < 8; eighth++) begin
        counts = {counts, $sformatf(" %3d", phase_events[kind][eighth])};
        total += phase_events[kind][eighth];
      end
      $display("PHASES %-10s %s  (%0d)", names[kind], counts, total);
    end
    seen = 0;
    fabric_seen = 0;
    core_seen = 0;
    counts = "";
    for (int eighth = 0; eighth < 8; eighth++) begin
      if (phase_events[START_EVENT][eighth] + phase_events[FABRIC_EVENT][eighth] > 0) fabric_seen++;
      if (phase_events[CORE_EVENT][eighth] > 0) core_seen++;
      if (phase_events[START_EVENT][eighth] + phase_events[CORE_EVENT][eighth] + phase_events[FABRIC_EVENT][eighth] > 0) begin
        seen++;
        counts = {counts, $sformatf("%0d", eighth)};
      end else begin
        counts = {counts, "-"};
      end
    end
    $display("PHASES seen %s, %0d of 8 (hclk edges %0d, core_rst_n %0d)", counts, seen, fabric_seen, core_seen);

    case (test_name)
      "core_reset", "first_access": begin
        fabric_needed = 8;
        core_needed = 6;
      end
      "fabric_reset": begin
        fabric_needed = 8;
        core_needed = 0;
      end
      default: begin
        fabric_needed = 0;
        core_needed = 0;
      end
    endcase
    if (fabric_seen < fabric_needed) fail($sformatf("START and hresetn met hclk against core_clk in only %0d of 8 eighths", fabric_seen));
    if (core_seen < core_needed) fail($sformatf("core_rst_n changed in only %0d of 8 eighths of the core period", core_seen));
  endfunction

  // ---------------------------------------------------------------------
  // Runs

  // One 2,048-pixel line at full rate with the echo sent ahead. With
  // dly_valid held high and neither echo waits nor output stalls, the only
  // edges between the first and last delay beat that take no delay beat
  // are write slots. We take their phase modulo 8 from the first gap, check
  // that every gap and no other edge falls on it, and count the edges on
  // that phase between a pixel's channel-63 delay beat and its pixel beat.
  task automatic run_workload();
    int      line;
    int      last_echo;
    int      still;
    int      phase;
    int      gaps;
    int      slots;
    int      latency;
    int      worst;
    int      worst_pixel;
    longint  first_edge;
    longint  last_edge;
    longint  edge_now;
    int      next_delay;
    int      step;
    real     per_eight;

    make_line(FOCUS, 2048, 200, 2400, 145, 0, 0, line);
    echo_percent = 100;
    delay_percent = 100;
    ready_percent = 100;
    echo_on = 1'b1;
    delay_on = 1'b0;
    set_geometry(line);
    start_line(line);

    // Echo runs ahead until the slice stops taking it
    still = 0;
    last_echo = 0;
    for (int cycle = 0; cycle < 6000 && still < 64; cycle++) begin
      @(posedge core_clk);
      still = (echo_taken == last_echo && echo_taken > 0) ? still + 1 : 0;
      last_echo = echo_taken;
    end
    // With every lane on its first pixel the window rule bounds the echo at
    // beat 32, so rows 0 to 31 must all be taken and nothing more.
    if (echo_taken != 64 * 32) fail($sformatf("the slice took %0d echo beats ahead of the delays, not %0d", echo_taken, 64 * 32));
    timing_on = 1'b1;
    delay_on = 1'b1;
    wait_lines_closed(1, 30000, "workload");
    timing_on = 1'b0;

    if (delay_edges.size() != 16391 || pixel_edges.size() != 2048) begin
      fail($sformatf("workload recorded %0d delay beats and %0d pixels", delay_edges.size(), pixel_edges.size()));
      finish_run();
    end

    // Write-slot phase from the delay gaps
    first_edge = delay_edges[0];
    last_edge = delay_edges[delay_edges.size() - 1];
    phase = -1;
    gaps = 0;
    next_delay = 0;
    for (edge_now = first_edge; edge_now <= last_edge; edge_now++) begin
      if (delay_edges[next_delay] == edge_now) begin
        next_delay++;
        if (phase >= 0 && edge_now % 8 == phase) fail($sformatf("delay beat taken at edge %0d in a write slot", edge_now));
      end else begin
        gaps++;
        if (phase < 0) phase = int'(edge_now % 8);
        else if (edge_now % 8 != phase) fail($sformatf("delay stream paused at edge %0d outside the write-slot phase %0d", edge_now, phase));
      end
    end
    if (phase < 0 || gaps != int'((last_edge - first_edge + 1) - 16391)) fail("write slots not found in the delay stream");

    // Latency of every pixel, write slots excluded
    worst = 0;
    worst_pixel = 0;
    for (int pixel = 0; pixel < 2048; pixel++) begin
      step = 64 * (pixel / LANES) + pixel % LANES + 63;
      slots = 0;
      for (edge_now = delay_edges[step] + 1; edge_now < pixel_edges[pixel]; edge_now++) begin
        if (edge_now % 8 == phase) slots++;
      end
      latency = int'(pixel_edges[pixel] - delay_edges[step]) - slots;
      if (latency > worst) begin
        worst = latency;
        worst_pixel = pixel;
      end
    end
    per_eight = real'(pixel_edges[2047] - delay_edges[0]) * 8.0 / 2048.0;
    $display("workload: %0d cycles from the first delay beat to the last pixel, write slots on phase %0d, worst latency at pixel %0d",
             pixel_edges[2047] - delay_edges[0], phase, worst_pixel);
    $display("FIGURE cycles_per_8_pixels %0.2f", per_eight);
    $display("FIGURE max_latency_cycles %0d", worst);
    if (per_eight > 74.0) fail($sformatf("%0.2f cycles per 8 pixels, over 74", per_eight));
    if (worst > 28) fail($sformatf("pixel %0d took %0d cycles, over 28", worst_pixel, worst));
    check_after_lines(1, line, 1'b1);
  endtask

  // Random valid and ready on every stream, lines back to back, with a
  // 13-pixel line followed by others and START written while lines run
  task automatic run_random();
    int lines[12];
    int pixels;
    int first_beat;
    int rate;
    int spread;
    int beats;
    echo_percent = 70;
    delay_percent = 60;
    ready_percent = 60;
    echo_on = 1'b1;
    delay_on = 1'b1;

    make_line(SPREAD, 13, 8, 0, 1, 4, 24, lines[0]);
    make_line(SPREAD, 40, 20, 1, 1, 3, 40, lines[1]);
    make_case("geometry", lines[2]);
    make_line(SPREAD, 1, 1, 0, 0, 1, 0, lines[3]);

    // Random geometry, with E just large enough or a few beats more
    for (int i = 4; i < 10; i++) begin
      pixels = pick(bus_state, 1, 72);
      first_beat = pick(bus_state, 0, 3);
      rate = pick(bus_state, 3, 10);
      spread = pick(bus_state, 0, 80);
      beats = (8 * (first_beat + (pixels - 1) / rate) + spread + 7 + 2 + 7) / 8 + pick(bus_state, 0, 3);
      make_line(SPREAD, pixels, beats, first_beat, 1, rate, spread, lines[i]);
    end

    // First line, a queued one, then one that waits for the queue
    set_geometry(lines[0]);
    start_line(lines[0]);
    start_when_free(lines[1]);
    start_when_free(lines[2]);

    // The handshake takes several cycles, so START_BUSY is still 1 and this
    // START is ignored. The geometry written next is for the next START only.
    write_reg(CTRL, 32'h1);
    set_geometry(lines[3]);
    for (int phase = 0; phase < 4; phase++) begin
      echo_percent = pick(bus_state, 30, 100);
      delay_percent = pick(bus_state, 30, 100);
      ready_percent = pick(bus_state, 20, 100);
      wait_core(300);
    end
    for (int i = 3; i < 10; i++) begin
      start_when_free(lines[i]);
      echo_percent = pick(bus_state, 30, 100);
      delay_percent = pick(bus_state, 30, 100);
      ready_percent = pick(bus_state, 20, 100);
    end
    wait_lines_closed(10, 60000, "random lines");
    check_after_lines(10, lines[9], 1'b0);

    // Beats of a line offered long before its START are not taken
    make_line(SPREAD, 20, 6, 0, 1, 4, 16, lines[10]);
    echo_percent = 100;
    delay_percent = 100;
    wait_core(400);
    if (line_echo_count[lines[10]] != 0 || line_delay_count[lines[10]] != 0) fail("beats taken with no line started");
    ready_percent = 50;
    set_geometry(lines[10]);
    start_line(lines[10]);
    wait_lines_closed(11, 5000, "line after the wait");
    check_after_lines(11, lines[10], 1'b0);
  endtask

  // Core reset in mid-traffic, during START handshakes, and while CORE_RESET
  // is 1. No beat may pass after the third edge, and nothing starts again
  // until a new START.
  task automatic run_core_reset();
    int          line;
    int          queued;
    int          spare;
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] done_reads[$];
    logic [31:0] wait_reads[$];
    bit          seen_zero;
    bit          accepted;
    real         offsets[6];
    real         fall_ahead;
    int          cycles;

    echo_on = 1'b1;
    delay_on = 1'b1;
    echo_percent = 80;
    delay_percent = 80;
    ready_percent = 80;

    // A finished line, so that LINES_DONE is 1
    make_line(SPREAD, 9, 3, 0, 1, 8, 8, line);
    set_geometry(line);
    start_line(line);
    wait_lines_closed(1, 3000, "first line");

    // A running line with one queued behind it, reset after some pixels.
    // The status copy is read all through the reset and may only show the
    // old values or the cleared ones.
    make_line(SPREAD, 64, 24, 0, 1, 3, 40, line);
    make_line(SPREAD, 16, 6, 0, 1, 4, 8, queued);
    echo_percent = 25;
    set_geometry(line);
    start_line(line);
    start_when_free(queued);
    wait_pixels(pixels_taken + 12, 6000);
    fork
      begin
        for (int read = 0; read < 40; read++) begin
          read_reg(LINES_DONE, value);
          done_reads.push_back(value);
          read_reg(ECHO_WAIT, value);
          wait_reads.push_back(value);
        end
      end
      begin
        wait_hclk(30);
        pulse_core_reset(20);
      end
    join
    seen_zero = 1'b0;
    foreach (done_reads[i]) begin
      if (done_reads[i] != 32'd1 && done_reads[i] != 32'd0) fail($sformatf("LINES_DONE read %h around a core reset", done_reads[i]));
      if (seen_zero && done_reads[i] != 32'd0) fail("LINES_DONE returned to a stale value after the core reset cleared it");
      if (done_reads[i] == 32'd0) seen_zero = 1'b1;
    end
    if (!seen_zero) fail("LINES_DONE was not cleared by the core reset");
    seen_zero = 1'b0;
    foreach (wait_reads[i]) begin
      if (i > 0 && !seen_zero && wait_reads[i] != 32'd0 && wait_reads[i] < wait_reads[i - 1]) fail("ECHO_WAIT went backwards during a line");
      if (seen_zero && wait_reads[i] != 32'd0) fail("ECHO_WAIT returned to a stale value after the core reset");
      if (wait_reads[i] == 32'd0 && i > 0 && wait_reads[i - 1] != 32'd0) seen_zero = 1'b1;
    end
    registers_checked += done_reads.size() + wait_reads.size();

    // Sources still hold their beats. The queue was emptied, so nothing runs.
    wait_status(32'h1 << CORE_RESET, 32'h0, 40, "the core to leave reset");
    wait_core(200);
    wait_hclk(REFRESH_CYCLES);
    expect_reg(STATUS, 32'h0, "STATUS after a core reset in mid-traffic");
    expect_reg(LINES_DONE, 32'h0, "LINES_DONE after a core reset");
    expect_reg(ECHO_WAIT, 32'h0, "ECHO_WAIT after a core reset");
    abandon_lines();

    // START at once after CORE_RESET reads 0
    echo_percent = 100;
    delay_percent = 100;
    ready_percent = 100;
    pulse_core_reset(10);
    abandon_lines();
    make_line(SPREAD, 16, 6, 0, 1, 4, 16, line);
    set_geometry(line);
    wait_status(32'h1 << CORE_RESET, 32'h0, 40, "the core to leave reset");
    start_line(line);
    wait_lines_closed(lines_closed + 1, 3000, "line started right after a core reset");
    check_after_lines(1, line, 1'b0);

    // Core reset at several phases of a START handshake. Either the line
    // started and was abandoned or the START was dropped; no line may run
    // after it, and the next START works. The first four offsets are in core
    // periods, while the request crosses and is acknowledged, and the last
    // two in hclk periods, while the acknowledge crosses back.
    offsets = '{0.14 * core_period, 1.17 * core_period, 2.44 * core_period, 4.14 * core_period,
                1.92 * hclk_period, 3.51 * hclk_period};
    foreach (offsets[k]) begin
      make_line(SPREAD, 9, 3, 0, 1, 8, 8, spare);
      set_geometry(spare);
      start_line(spare);
      #(offsets[k]);
      pulse_core_reset(12);
      wait_status((32'h1 << CORE_RESET) | (32'h1 << START_BUSY), 32'h0, 100, "the START handshake to end after a core reset");
      wait_core(150);
      wait_hclk(REFRESH_CYCLES);
      read_reg(STATUS, status);
      registers_checked++;
      if (status[LINE_ACTIVE] || status[LINE_QUEUED]) fail($sformatf("a line runs after a core reset %0.2f ns into a START (STATUS %h)", offsets[k], status));
      abandon_lines();
      make_line(SPREAD, 9, 3, 0, 1, 8, 8, line);
      set_geometry(line);
      start_line(line);
      wait_lines_closed(lines_closed + 1, 3000, "line after a reset during START");
    end

    // core_rst_n falls three and a quarter core periods before the edge
    // that ends the START write. The request then reaches a core in reset
    // and must be dropped, while the fabric does not yet see CORE_RESET.
    fall_ahead = 3.25 * core_period;
    make_line(SPREAD, 9, 3, 0, 1, 8, 8, spare);
    set_geometry(spare);
    @(posedge hclk);
    ahb_hsel <= #DRIVE_DELAY 1'b1;
    ahb_htrans <= #DRIVE_DELAY 2'b10;
    ahb_hwrite <= #DRIVE_DELAY 1'b1;
    ahb_haddr <= #DRIVE_DELAY CTRL;
    ahb_hsize <= #DRIVE_DELAY 3'b010;
    @(posedge hclk);
    bus_idle();
    ahb_hwdata <= #DRIVE_DELAY 32'h1;
    #(hclk_period - fall_ahead);
    set_core_reset(1'b0);
    @(negedge hclk);
    if (!ahb_hreadyout || ahb_hresp) fail("START write as core_rst_n fell did not end with OKAY");
    @(posedge hclk);
    read_reg(STATUS, status);
    accepted = status[START_BUSY];
    $display("START written as core_rst_n fell: %s", accepted ? "accepted, to be dropped" : "refused");
    wait_core(30);
    sweep_core_reset(1'b1);
    wait_status((32'h1 << CORE_RESET) | (32'h1 << START_BUSY), 32'h0, 100, "the dropped START to clear");
    wait_hclk(REFRESH_CYCLES);
    expect_reg(STATUS, accepted ? (32'h1 << START_DROPPED) : 32'h0, "STATUS after a START that crossed into a core reset");
    abandon_lines();
    make_line(SPREAD, 12, 4, 0, 1, 8, 8, line);
    set_geometry(line);
    start_line(line);
    wait_lines_closed(lines_closed + 1, 3000, "line after a dropped START");
    check_after_lines(1, line, 1'b0);

    // START while CORE_RESET reads 1 is ignored
    make_line(SPREAD, 9, 3, 0, 1, 8, 8, spare);
    set_geometry(spare);
    set_core_reset(1'b0);
    wait_status(32'h1 << CORE_RESET, 32'h1 << CORE_RESET, 40, "CORE_RESET");
    write_reg(CTRL, 32'h1);
    expect_reg(STATUS, 32'h1 << CORE_RESET, "STATUS after a START during core reset");
    wait_core(20);
    sweep_core_reset(1'b1);
    wait_status(32'h1 << CORE_RESET, 32'h0, 40, "the core to leave reset");
    wait_core(300);
    wait_hclk(REFRESH_CYCLES);
    expect_reg(STATUS, 32'h0, "STATUS after a START refused during core reset");
    abandon_lines();

    // Scan-test reset. With test_mode high, core_rst_n reaches the core with
    // no synchronizer, so the streams must be low from the first edge after
    // it falls. test_mode changes only while core_rst_n is low. The line
    // reads no echo, since every entry is a window error and the banks are
    // off in test mode.
    make_line(FLAT, 24, 2, 15, 0, 0, 0, line);
    set_core_reset(1'b0);
    wait_core(4);
    test_mode <= #DRIVE_DELAY 1'b1;
    wait_core(4);
    sweep_core_reset(1'b1);
    wait_status(32'h1 << CORE_RESET, 32'h0, 40, "the core to leave a reset in test mode");
    echo_limit = line_echo_base[line] + 64;
    ready_hold_low = 1'b1;
    set_geometry(line);
    start_line(line);

    // Both readies and pix_valid high: pixels 0 to 7 at the output, and
    // more echo and delay beats still due
    cycles = 0;
    while (line_delay_count[line] < 100 && cycles < 3000) begin
      @(posedge core_clk);
      cycles++;
    end
    delay_on = 1'b0;
    cycles = 0;
    do begin
      @(negedge core_clk);
      cycles++;
    end while (!(echo_ready && dly_ready && pix_valid) && cycles < 3000);
    if (!(echo_ready && dly_ready && pix_valid)) begin
      fail($sformatf("line started in test mode shows echo_ready %b, dly_ready %b, pix_valid %b", echo_ready, dly_ready, pix_valid));
      finish_run();
    end
    set_core_reset(1'b0);
    for (int edge_count = 1; edge_count <= 3; edge_count++) begin
      @(negedge core_clk);
      if (echo_ready || dly_ready || pix_valid) begin
        fail($sformatf("echo_ready %b, dly_ready %b, pix_valid %b after edge %0d of a reset in test mode",
                       echo_ready, dly_ready, pix_valid, edge_count));
      end
    end

    // Release in test mode, then back to functional mode under reset
    wait_core(10);
    sweep_core_reset(1'b1);
    wait_status(32'h1 << CORE_RESET, 32'h0, 40, "the core to leave a reset in test mode");
    wait_hclk(REFRESH_CYCLES);
    expect_reg(STATUS, 32'h0, "STATUS after a reset in test mode");
    set_core_reset(1'b0);
    wait_core(4);
    test_mode <= #DRIVE_DELAY 1'b0;
    wait_core(4);
    sweep_core_reset(1'b1);
    abandon_lines();
    echo_limit = 1 << 30;
    ready_hold_low = 1'b0;
    delay_on = 1'b1;
    make_line(SPREAD, 16, 6, 0, 1, 4, 16, line);
    set_geometry(line);
    wait_status(32'h1 << CORE_RESET, 32'h0, 40, "the core to leave reset");
    start_line(line);
    wait_lines_closed(lines_closed + 1, 3000, "line after a reset in test mode");
    check_after_lines(1, line, 1'b0);
  endtask

  // Fabric reset in mid-traffic and during START handshakes. Running and
  // crossing lines go on with the geometry they took at START.
  task automatic run_fabric_reset();
    int          first;
    int          second;
    int          third;
    int          line;
    int          taken;
    logic [31:0] value;
    logic [31:0] cut_data;
    logic        ready_now;
    logic        response_now;

    echo_on = 1'b1;
    delay_on = 1'b1;
    echo_percent = 80;
    delay_percent = 80;
    ready_percent = 80;

    make_line(SPREAD, 64, 24, 0, 1, 3, 40, first);
    make_line(SPREAD, 24, 10, 0, 1, 3, 24, second);
    set_geometry(first);
    start_line(first);
    start_when_free(second);
    wait_pixels(8, 6000);

    // Reset in mid-traffic, then a read, a write and a read back to back
    // from the first cycle after release
    sweep_hclk_phase(FABRIC_EVENT, 7);
    @(posedge hclk);
    hresetn <= #DRIVE_DELAY 1'b0;
    wait_hclk(5);
    hresetn <= #DRIVE_DELAY 1'b1;
    ahb_hsel <= #DRIVE_DELAY 1'b1;
    ahb_htrans <= #DRIVE_DELAY 2'b10;
    ahb_hwrite <= #DRIVE_DELAY 1'b0;
    ahb_haddr <= #DRIVE_DELAY PIXELS;
    ahb_hsize <= #DRIVE_DELAY 3'b010;
    @(posedge hclk);
    ahb_hwrite <= #DRIVE_DELAY 1'b1;
    ahb_haddr <= #DRIVE_DELAY BEATS;
    @(negedge hclk);
    ready_now = ahb_hreadyout;
    response_now = ahb_hresp;
    value = ahb_hrdata;
    @(posedge hclk);
    registers_checked++;
    if (!ready_now || response_now || value !== 32'h0) fail($sformatf("PIXELS read in the first cycle after a fabric reset: %h, ready %b, hresp %b", value, ready_now, response_now));
    ahb_hwdata <= #DRIVE_DELAY 32'h3C;
    ahb_hwrite <= #DRIVE_DELAY 1'b0;
    ahb_haddr <= #DRIVE_DELAY BEATS;
    @(negedge hclk);
    ready_now = ahb_hreadyout;
    response_now = ahb_hresp;
    @(posedge hclk);
    if (!ready_now || response_now) fail("write right after a fabric reset did not end with OKAY");
    bus_idle();
    @(negedge hclk);
    ready_now = ahb_hreadyout;
    response_now = ahb_hresp;
    value = ahb_hrdata;
    @(posedge hclk);
    registers_checked++;
    if (!ready_now || response_now || value !== 32'h3C) fail($sformatf("BEATS written after a fabric reset reads %h", value));
    wait_lines_closed(2, 20000, "lines across a fabric reset");
    check_after_lines(2, second, 1'b0);

    // Reset 0 to 3 cycles after a START write; the line keeps its geometry
    echo_percent = 100;
    delay_percent = 100;
    ready_percent = 100;
    for (int delay_cycles = 0; delay_cycles < 4; delay_cycles++) begin
      make_line(SPREAD, 11 + delay_cycles, 5, 0, 1, 4, 16, line);
      set_geometry(line);
      start_line(line);
      wait_hclk(delay_cycles);
      hresetn <= #DRIVE_DELAY 1'b0;
      wait_hclk(4);
      hresetn <= #DRIVE_DELAY 1'b1;
      expect_reg(PIXELS, 32'h0, "PIXELS after a fabric reset");
      wait_lines_closed(lines_closed + 1, 3000, "line across a fabric reset during START");
    end
    check_after_lines(6, line, 1'b0);

    // Reset while a START waits for the queue: a running line held by its
    // delays, one queued, and a third START crossing
    delay_on = 1'b0;
    make_line(SPREAD, 16, 6, 0, 1, 4, 16, first);
    make_line(SPREAD, 10, 4, 0, 1, 4, 16, second);
    make_line(SPREAD, 21, 5, 0, 1, 4, 16, third);
    set_geometry(first);
    start_line(first);
    start_when_free(second);
    wait_hclk(20);
    set_geometry(third);
    start_line(third);
    wait_hclk(30);
    expect_reg(STATUS, 32'h1 << START_BUSY | 32'h1 << LINE_ACTIVE | 32'h1 << LINE_QUEUED, "STATUS with a START waiting for the queue");
    sweep_hclk_phase(FABRIC_EVENT, 5);
    @(posedge hclk);
    hresetn <= #DRIVE_DELAY 1'b0;
    wait_hclk(3);
    hresetn <= #DRIVE_DELAY 1'b1;
    wait_hclk(2);
    delay_on = 1'b1;
    wait_lines_closed(9, 6000, "lines across a fabric reset with a START waiting");
    check_after_lines(9, third, 1'b0);

    // Reset in the data phase of a CTRL write, held 1 to 6 cycles. HWDATA
    // has no defined value while hresetn is low, so bit 0 is set both for a
    // write of 0 (all ones on the bus) and for a real START. No line may
    // start, although the next line's beats are offered at both ports.
    for (int hold = 1; hold <= 6; hold++) begin
      cut_data = (hold % 2 == 1) ? 32'hFFFF_FFFF : 32'h0000_0001;
      make_line(SPREAD, 9, 3, 0, 1, 8, 8, line);
      write_reg(PIXELS, 32'(line_pixels[line] - 1));
      write_reg(BEATS, 32'(line_beats[line] - 1));
      sweep_hclk_phase(FABRIC_EVENT, hold + 2);
      ahb_hsel <= #DRIVE_DELAY 1'b1;
      ahb_htrans <= #DRIVE_DELAY 2'b10;
      ahb_hwrite <= #DRIVE_DELAY 1'b1;
      ahb_haddr <= #DRIVE_DELAY CTRL;
      ahb_hsize <= #DRIVE_DELAY 3'b010;
      @(posedge hclk);
      bus_idle();
      ahb_hwdata <= #DRIVE_DELAY cut_data;
      hresetn <= #DRIVE_DELAY 1'b0;
      wait_hclk(hold);
      hresetn <= #DRIVE_DELAY 1'b1;
      taken = 0;
      fork
        begin
          repeat (200) begin
            @(negedge core_clk);
            if ((echo_valid && echo_ready) || (dly_valid && dly_ready)) taken++;
          end
        end
        begin
          read_reg(STATUS, value);
          registers_checked++;
          if (value[START_BUSY]) begin
            fail($sformatf("START_BUSY reads 1 after a fabric reset held %0d cycles cut a CTRL write with HWDATA %h", hold, cut_data));
          end
          expect_reg(PIXELS, 32'h0, "PIXELS after a fabric reset in a CTRL write");
          expect_reg(BEATS, 32'h0, "BEATS after a fabric reset in a CTRL write");
        end
      join
      if (taken != 0) begin
        fail($sformatf("a line started after a fabric reset held %0d cycles cut a CTRL write with HWDATA %h (%0d beats taken)",
                       hold, cut_data, taken));
      end
      wait_hclk(REFRESH_CYCLES);
      expect_reg(STATUS, 32'h0, "STATUS after a fabric reset in a CTRL write");
      expect_reg(LINES_DONE, 32'(lines_closed), "LINES_DONE after a fabric reset in a CTRL write");
      set_geometry(line);
      start_line(line);
      wait_lines_closed(lines_closed + 1, 3000, "line after a fabric reset in a CTRL write");
    end
    check_after_lines(15, line, 1'b0);
  endtask

  // Accesses in the first cycle after each reset ends, and both resets
  // together, in four rounds at different phases of hclk
  task automatic run_first_access();
    int          line;
    logic [31:0] value;

    echo_on = 1'b1;
    delay_on = 1'b1;
    echo_percent = 100;
    delay_percent = 100;
    ready_percent = 100;

    for (int round = 0; round < 4; round++) begin
      // Fabric reset alone while idle
      write_reg(BEATS, 32'h55);
      sweep_hclk_phase(FABRIC_EVENT, 5);
      @(posedge hclk);
      hresetn <= #DRIVE_DELAY 1'b0;
      wait_hclk(3);
      hresetn <= #DRIVE_DELAY 1'b1;
      first_cycle_access(32'h2A7, value);
      registers_checked++;
      if (value !== 32'h2A7) fail($sformatf("PIXELS written in the first cycle after a fabric reset reads %h", value));
      expect_reg(BEATS, 32'h0, "BEATS after a fabric reset");

      // Core reset alone, START in the next transfer after CORE_RESET reads 0,
      // with both sources already offering beats
      make_line(SPREAD, 17, 5, 0, 1, 4, 16, line);
      set_geometry(line);
      pulse_core_reset(8);
      wait_status(32'h1 << CORE_RESET, 32'h0, 40, "the core to leave reset");
      start_line(line);
      wait_lines_closed(lines_closed + 1, 3000, "line right after a core reset");
      check_after_lines(1, line, 1'b0);

      // Both resets together, as at power-up
      make_line(SPREAD, 8, 2, 0, 1, 4, 8, line);
      sweep_hclk_phase(FABRIC_EVENT, 7);
      sweep_core_reset(1'b0);
      hresetn <= #DRIVE_DELAY 1'b0;
      wait_hclk(5);
      sweep_core_reset(1'b1);
      @(posedge hclk);
      hresetn <= #DRIVE_DELAY 1'b1;
      first_cycle_access(32'h007, value);
      registers_checked++;
      if (value !== 32'h007) fail($sformatf("PIXELS written in the first cycle after both resets reads %h", value));
      write_reg(BEATS, 32'(line_beats[line] - 1));
      wait_status(32'h1 << CORE_RESET, 32'h0, 40, "the core to leave reset");
      start_line(line);
      wait_lines_closed(lines_closed + 1, 3000, "line after both resets");
      check_after_lines(1, line, 1'b0);
    end
  endtask

  // Register access rules, reset values and status bits
  task automatic run_registers();
    logic [31:0] value;
    logic [11:0] bad_address[6];
    logic [2:0]  bad_size[3];
    int          lines[5];

    // Reset values, after a fabric reset that undoes the power-up access
    write_reg(BEATS, 32'h1);
    @(posedge hclk);
    hresetn <= #DRIVE_DELAY 1'b0;
    wait_hclk(2);
    hresetn <= #DRIVE_DELAY 1'b1;
    wait_hclk(REFRESH_CYCLES);
    expect_reg(CTRL, 32'h0, "CTRL");
    expect_reg(PIXELS, 32'h0, "PIXELS reset value");
    expect_reg(BEATS, 32'h0, "BEATS reset value");
    expect_reg(STATUS, 32'h0, "STATUS reset value");
    expect_reg(LINES_DONE, 32'h0, "LINES_DONE reset value");
    expect_reg(WINDOW_ERRORS, 32'h0, "WINDOW_ERRORS reset value");
    expect_reg(ECHO_WAIT, 32'h0, "ECHO_WAIT reset value");
    expect_reg(OUTPUT_STALL, 32'h0, "OUTPUT_STALL reset value");

    // Field widths
    write_reg(PIXELS, 32'hFFFF_FFFF);
    expect_reg(PIXELS, 32'h0000_0FFF, "PIXELS after writing all ones");
    write_reg(BEATS, 32'hFFFF_FFFF);
    expect_reg(BEATS, 32'h0000_01FF, "BEATS after writing all ones");
    write_reg(PIXELS, 32'h5A5);
    write_reg(BEATS, 32'h0A5);
    expect_reg(PIXELS, 32'h5A5, "PIXELS");
    expect_reg(BEATS, 32'h0A5, "BEATS");
    write_reg(CTRL, 32'hFFFF_FFFE);
    expect_reg(STATUS, 32'h0, "STATUS after writing CTRL without START");

    // Read-only registers ignore writes
    write_reg(STATUS, 32'hFFFF_FFFF);
    write_reg(LINES_DONE, 32'hFFFF_FFFF);
    write_reg(WINDOW_ERRORS, 32'hFFFF_FFFF);
    write_reg(ECHO_WAIT, 32'hFFFF_FFFF);
    write_reg(OUTPUT_STALL, 32'hFFFF_FFFF);
    wait_hclk(REFRESH_CYCLES);
    expect_reg(STATUS, 32'h0, "STATUS after a write");
    expect_reg(LINES_DONE, 32'h0, "LINES_DONE after a write");
    expect_reg(WINDOW_ERRORS, 32'h0, "WINDOW_ERRORS after a write");
    expect_reg(ECHO_WAIT, 32'h0, "ECHO_WAIT after a write");
    expect_reg(OUTPUT_STALL, 32'h0, "OUTPUT_STALL after a write");

    // Unmapped, unaligned and non-word transfers get ERROR and change nothing
    bad_address = '{12'h020, 12'h024, 12'h0FC, 12'h100, 12'h804, 12'hFFC};
    foreach (bad_address[i]) begin
      bus_call(1'b1, 2'b10, 1'b1, bad_address[i], 3'b010, 32'h0000_0ABC, 1'b1, value);
      bus_call(1'b1, 2'b10, 1'b0, bad_address[i], 3'b010, 32'h0, 1'b1, value);
    end
    bad_address = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h00B};
    foreach (bad_address[i]) begin
      bus_call(1'b1, 2'b10, 1'b1, bad_address[i], 3'b010, 32'hFFFF_FFFF, 1'b1, value);
      bus_call(1'b1, 2'b10, 1'b0, bad_address[i], 3'b010, 32'h0, 1'b1, value);
    end
    bad_size = '{3'b000, 3'b001, 3'b011};
    foreach (bad_size[i]) begin
      bus_call(1'b1, 2'b10, 1'b1, PIXELS, bad_size[i], 32'h111, 1'b1, value);
      bus_call(1'b1, 2'b10, 1'b1, CTRL, bad_size[i], 32'h1, 1'b1, value);
      bus_call(1'b1, 2'b10, 1'b0, BEATS, bad_size[i], 32'h0, 1'b1, value);
    end

    // IDLE and BUSY transfers, a transfer without hsel, and one while
    // another slave holds hready low, all do nothing
    bus_call(1'b1, 2'b00, 1'b1, PIXELS, 3'b010, 32'h222, 1'b0, value);
    bus_call(1'b1, 2'b01, 1'b1, PIXELS, 3'b010, 32'h223, 1'b0, value);
    bus_call(1'b1, 2'b00, 1'b1, CTRL, 3'b010, 32'h1, 1'b0, value);
    bus_call(1'b0, 2'b10, 1'b1, BEATS, 3'b010, 32'h033, 1'b0, value);
    bus_call(1'b0, 2'b10, 1'b1, CTRL, 3'b010, 32'h1, 1'b0, value);
    @(posedge hclk);
    other_slave_wait <= #DRIVE_DELAY 1'b1;
    ahb_hsel <= #DRIVE_DELAY 1'b1;
    ahb_htrans <= #DRIVE_DELAY 2'b10;
    ahb_hwrite <= #DRIVE_DELAY 1'b1;
    ahb_haddr <= #DRIVE_DELAY PIXELS;
    @(posedge hclk);
    bus_idle();
    ahb_hwdata <= #DRIVE_DELAY 32'h444;
    @(posedge hclk);
    other_slave_wait <= #DRIVE_DELAY 1'b0;
    expect_reg(PIXELS, 32'h5A5, "PIXELS after transfers that must have no effect");
    expect_reg(BEATS, 32'h0A5, "BEATS after transfers that must have no effect");
    wait_hclk(REFRESH_CYCLES);
    expect_reg(STATUS, 32'h0, "STATUS after transfers that must not start a line");

    // Status bits: a line held by its delays, a queued line, and a START
    // waiting for the queue
    echo_on = 1'b1;
    delay_on = 1'b0;
    echo_percent = 100;
    delay_percent = 100;
    ready_percent = 70;
    for (int i = 0; i < 3; i++) begin
      make_line(SPREAD, 10 + 7 * i, 3 + i, 0, 1, 4, 16, lines[i]);
    end
    set_geometry(lines[0]);
    start_line(lines[0]);
    read_reg(STATUS, value);
    registers_checked++;
    if ((value & 32'h0000_000B) != 32'h2) fail($sformatf("STATUS right after START reads %h", value));
    expect_reg(CTRL, 32'h0, "CTRL after START");
    wait_status(32'h1 << START_BUSY, 32'h0, 100, "START_BUSY to clear");
    wait_hclk(REFRESH_CYCLES);
    expect_reg(STATUS, 32'h1 << LINE_ACTIVE, "STATUS with a line running");
    start_when_free(lines[1]);
    wait_status(32'h1 << START_BUSY, 32'h0, 100, "START_BUSY to clear");
    wait_hclk(REFRESH_CYCLES);
    expect_reg(STATUS, 32'h1 << LINE_ACTIVE | 32'h1 << LINE_QUEUED, "STATUS with a line queued");
    set_geometry(lines[2]);
    start_line(lines[2]);
    write_reg(CTRL, 32'h1);
    write_reg(PIXELS, 32'h0);
    write_reg(BEATS, 32'h0);
    for (int i = 0; i < 4; i++) begin
      wait_hclk(10);
      expect_reg(STATUS, 32'h1 << START_BUSY | 32'h1 << LINE_ACTIVE | 32'h1 << LINE_QUEUED, "STATUS with a START waiting for the queue");
    end
    delay_on = 1'b1;
    wait_lines_closed(3, 5000, "three lines");
    wait_core(300);
    if (line_pixels.size() != 3) fail("bench line count");
    check_after_lines(3, lines[2], 1'b0);

    // Window errors: every entry past the echo, so every entry counts once.
    // The next line clears the count and the sticky bit.
    make_line(FLAT, 8, 2, 15, 0, 0, 0, lines[3]);
    set_geometry(lines[3]);
    start_line(lines[3]);
    wait_lines_closed(4, 3000, "line with window errors");
    check_after_lines(4, lines[3], 1'b0);
    make_line(FLAT, 8, 2, 14, 0, 0, 0, lines[4]);
    set_geometry(lines[4]);
    start_line(lines[4]);
    wait_lines_closed(5, 3000, "line after window errors");
    check_after_lines(5, lines[4], 1'b0);
  endtask

  // A full 512-beat line. Entries climb through the whole echo, the last
  // pixel reads n = 8E - 2 on every channel, and one entry of the last
  // pixel of lane 6 has n = 8E - 1, which is the only window error. Then a
  // line whose echo is held back long enough to fill ECHO_WAIT past bit 15.
  task automatic run_window();
    int          line;
    int          cycles;
    logic [31:0] value;
    longint      resumed;
    longint      least;
    longint      most;
    echo_on = 1'b1;
    delay_on = 1'b1;
    echo_percent = 100;
    delay_percent = 100;
    ready_percent = 100;
    make_line(WINDOW, 336, 512, 0, 0, 0, 0, line);
    if (line_errors[line] != 1) fail($sformatf("window line has %0d deterministic window errors", line_errors[line]));
    set_geometry(line);
    start_line(line);
    wait_lines_closed(1, 40000, "512-beat line");
    check_after_lines(1, line, 1'b0);
    read_reg(ECHO_WAIT, value);
    registers_checked++;
    if (value == 0 || value > 40000) fail($sformatf("ECHO_WAIT reads %0d for a line whose delays ran ahead of its echo", value));

    // Echo held back from START for longer than 32,768 wait cycles. Write
    // slots may be left out of ECHO_WAIT, since no delay beat is taken in
    // them, so the count must reach seven eighths of the hold. The lanes
    // need echo from their first step, and 64 cycles cover their latency.
    echo_on = 1'b0;
    make_line(SPREAD, 16, 6, 0, 1, 4, 16, line);
    set_geometry(line);
    start_line(line);
    cycles = 0;
    while (line_delay_count[line] == 0 && cycles < 3000) begin
      @(posedge core_clk);
      cycles++;
    end
    if (line_delay_count[line] == 0) fail("no delay beat taken with the echo held back");
    wait_core(ECHO_HOLD_CYCLES);
    if (line_echo_count[line] != 0) fail("echo beat taken while the source was held");
    echo_on = 1'b1;
    resumed = core_edge;
    wait_lines_closed(2, 3000, "line after a long echo hold");
    check_after_lines(2, line, 1'b0);
    read_reg(ECHO_WAIT, value);
    registers_checked++;
    least = 7 * (resumed - line_first_edge[line] - 64) / 8;
    most = line_end_edge[line] - line_first_edge[line];
    $display("window: echo held %0d cycles, ECHO_WAIT %0d", resumed - line_first_edge[line], value);
    if (longint'(value) < least || longint'(value) > most) begin
      fail($sformatf("ECHO_WAIT reads %0d after an echo hold of %0d cycles, expected %0d to %0d",
                     value, resumed - line_first_edge[line], least, most));
    end
  endtask

  // Largest channel sums of alternating sign on every lane, back to back,
  // then the model's extreme and range-end lines queued behind
  task automatic run_boundary();
    int lines[4];
    echo_on = 1'b1;
    delay_on = 1'b1;
    echo_percent = 100;
    delay_percent = 100;
    ready_percent = 100;
    make_line(SWING, 64, 4, 0, 0, 0, 0, lines[0]);
    make_case("extremes", lines[1]);
    make_case("range_end", lines[2]);
    make_line(SWING, 24, 4, 0, 0, 0, 0, lines[3]);
    set_geometry(lines[0]);
    start_line(lines[0]);
    start_when_free(lines[1]);
    wait_lines_closed(1, 3000, "swing line");
    start_when_free(lines[2]);
    wait_lines_closed(3, 3000, "model lines");

    // A queued line starts in the cycle after the line before it ends, so
    // with registered readies its first beats pass three edges after that
    // line's last pixel. One more edge is allowed; a crossing would take more.
    if (line_first_edge[lines[1]] - line_end_edge[lines[0]] > 4) begin
      fail($sformatf("queued line started %0d edges after the line before it ended", line_first_edge[lines[1]] - line_end_edge[lines[0]]));
    end
    check_after_lines(3, lines[2], 1'b0);
    ready_percent = 100;
    set_geometry(lines[3]);
    start_line(lines[3]);
    wait_lines_closed(4, 3000, "line after window error");
    check_after_lines(4, lines[3], 1'b0);
  endtask

  // pix_ready low for longer than the window slack, first with the echo
  // kept just ahead of the delays and then free running
  task automatic run_stall();
    int line;
    int lead[];
    int highest;
    int pixel;
    int beat;
    int taken;
    echo_on = 1'b1;
    delay_on = 1'b1;
    echo_percent = 100;
    delay_percent = 100;
    ready_percent = 80;
    make_line(SPREAD, 256, 48, 0, 1, 10, 64, line);
    echo_limit = line_echo_base[line];
    set_geometry(line);
    start_line(line);

    // Echo offered only up to twelve beats past the highest entry taken
    lead = new[delay_beat_count(256)];
    highest = 0;
    foreach (lead[step]) begin
      for (int lane = 0; lane < LANES; lane++) begin
        pixel = LANES * ((step - lane) / 64) + lane;
        if (step >= lane && pixel < 256) begin
          beat = (entry_index(pixel, (step - lane) % 64) + 1) >> 3;
          if (beat > highest) highest = beat;
        end
      end
      lead[step] = highest;
    end
    while (pixels_taken < 64) begin
      taken = line_delay_count[line];
      if (taken >= lead.size()) taken = lead.size() - 1;
      echo_limit = line_echo_base[line] + 64 * (lead[taken] + 13);
      @(posedge core_clk);
    end

    // First stall: the echo stream is released and must still stop
    ready_hold_low = 1'b1;
    echo_limit = 1 << 30;
    backpressure_watch = 1'b1;
    echo_during_stop = 0;
    wait_core(2600);
    backpressure_watch = 1'b0;
    if (echo_during_stop != 0) fail($sformatf("%0d echo beats taken while the output held the delay stream", echo_during_stop));
    if (stalled_edges < 2000) fail("the output did not stay stalled during the first stop");
    ready_hold_low = 1'b0;
    wait_pixels(160, 6000);

    // Second stall, with the echo at the window limit
    ready_hold_low = 1'b1;
    wait_core(2600);
    ready_hold_low = 1'b0;
    wait_lines_closed(1, 12000, "stalled line");
    check_after_lines(1, line, 1'b0);
  endtask

  // Back-to-back lines where the first line's echo ends last and the next
  // line's delays follow it at once
  task automatic run_overlap();
    int lines[3];
    echo_on = 1'b1;
    delay_on = 1'b1;
    echo_percent = 100;
    delay_percent = 100;
    ready_percent = 100;
    make_line(SPREAD, 24, 40, 0, 1, 8, 16, lines[0]);
    make_line(SPREAD, 16, 6, 0, 1, 4, 24, lines[1]);
    make_line(SPREAD, 9, 2, 0, 1, 8, 6, lines[2]);
    set_geometry(lines[0]);
    start_line(lines[0]);
    start_when_free(lines[1]);
    wait_lines_closed(1, 6000, "long-echo line");
    start_when_free(lines[2]);
    wait_lines_closed(3, 6000, "lines after the long echo");
    check_after_lines(3, lines[2], 1'b0);
  endtask

  // Full rate with a free-running echo and legal entries spread over 28
  // beats, so the echo is always held at the window limit. Then a line
  // whose entries all read beat 3: once the echo has run ahead, beat 35 of
  // any channel would overwrite a beat that every later pixel reads.
  task automatic run_overrun();
    int line;
    int still;
    int last_echo;
    int far_cases[6][3];
    int depth;
    int channel;
    int release_cycles;
    int cycles;
    int errors_before;
    echo_on = 1'b1;
    delay_on = 1'b1;
    echo_percent = 100;
    delay_percent = 100;
    ready_percent = 100;
    make_line(SPREAD, 512, 96, 0, 1, 8, 216, line);
    set_geometry(line);
    start_line(line);
    wait_lines_closed(1, 12000, "overrun line");
    check_after_lines(1, line, 1'b0);

    delay_on = 1'b0;
    make_line(FLAT, 512, 48, 29, 0, 0, 0, line);
    set_geometry(line);
    start_line(line);
    still = 0;
    last_echo = echo_taken;
    for (int cycle = 0; cycle < 6000 && still < 64; cycle++) begin
      @(posedge core_clk);
      still = (echo_taken == last_echo && line_echo_count[line] > 0) ? still + 1 : 0;
      last_echo = echo_taken;
    end
    if (line_echo_count[line] != 64 * 32) fail($sformatf("the slice took %0d echo beats ahead of a line's first pixels, not %0d", line_echo_count[line], 64 * 32));
    delay_on = 1'b1;
    wait_lines_closed(2, 12000, "line held at the window limit");
    check_after_lines(2, line, 1'b1);

    // Lanes wait at the far edge of the window for beat K + 31 of one late
    // channel. The source holds it for 0 to 9 edges once the delay beat that
    // needs it and the echo beat before it are taken, so the wait ends at
    // different phases of the write slots. No beat of row K + 32 may be
    // taken before pixels 24 to 31 have read row K.
    far_cases = '{'{11, 63, 0}, '{11, 63, 9}, '{11, 57, 3}, '{4, 61, 5}, '{8, 60, 2}, '{12, 62, 7}};
    foreach (far_cases[i]) begin
      depth = far_cases[i][0];
      channel = far_cases[i][1];
      release_cycles = far_cases[i][2];
      delay_on = 1'b0;
      make_line(FAR, 32, depth + 34, depth, channel, 0, 0, line);
      echo_limit = line_echo_base[line] + 64 * (depth + 31) + channel;
      echo_release_cycles = release_cycles;
      echo_release_after = line_delay_base[line] + 128 + channel;
      set_geometry(line);
      start_line(line);
      cycles = 0;
      while (line_echo_count[line] < 64 * 32 && cycles < 6000) begin
        @(posedge core_clk);
        cycles++;
      end
      delay_on = 1'b1;
      errors_before = failures;
      wait_lines_closed(3 + i, 12000, "line waiting at the far edge");
      check_after_lines(3 + i, line, 1'b0);
      if (failures != errors_before) begin
        fail($sformatf("line waiting at the far edge of the window for beat %0d of channel %0d, held %0d cycles, has %0d errors",
                       depth + 31, channel, release_cycles, failures - errors_before));
      end
    end
  endtask

  // ---------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    // Periods and high phases on the 1 ps grid, so that both phases come out exact
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.941;
    core_period_ps = int'($rtoi(core_period * 1000.0 + 0.5));
    hclk_period_ps = 3333;
    core_period = real'(core_period_ps) / 1000.0;
    hclk_period = real'(hclk_period_ps) / 1000.0;
    core_high = real'(core_period_ps / 2) / 1000.0;
    hclk_high = real'(hclk_period_ps / 2) / 1000.0;

    // Phase sweep, drawn from the test name as most runs have no seed
    phase_state = 64'hC2B2_AE3D_27D4_EB4F ^ 64'(seed);
    for (int i = 0; i < test_name.len(); i++) begin
      phase_state = (phase_state ^ 64'(test_name[i])) * 64'h0000_0100_0000_01B3;
    end
    repeat (4) void'(next_random(phase_state));
    sweep_on = test_name != "workload";
    hclk_start = sweep_on ? real'(pick(phase_state, 200, 200 + hclk_period_ps - 1)) / 1000.0 : 1.234;
    foreach (sweep_first[kind]) begin
      sweep_first[kind] = pick(phase_state, 0, 7);
      sweep_steps[kind] = 0;
    end
    foreach (phase_events[kind, eighth]) phase_events[kind][eighth] = 0;
    start_address = 1'b0;
    hresetn_before = 1'b0;
    $display("CLOCKS core_clk %0.3f ns (high %0.3f), hclk %0.3f ns (high %0.3f) from %0.3f ns",
             core_period, core_high, hclk_period, hclk_high, hclk_start);
    if (core_period_ps < SHORTEST_PERIOD_PS || core_period_ps > LONGEST_PERIOD_PS) begin
      fail($sformatf("core period of %0d ps is outside the %0d to %0d ps that the bench's offsets allow",
                     core_period_ps, SHORTEST_PERIOD_PS, LONGEST_PERIOD_PS));
      finish_run();
    end
    clocks_ready = 1'b1;

    channel_count = CHANNELS;
    failures = 0;
    pixels_checked = 0;
    registers_checked = 0;
    data_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    echo_state = 64'hD1B5_4A32_D192_ED03 ^ 64'(seed);
    delay_state = 64'hA076_1D64_78BD_642F ^ 64'(seed);
    sink_state = 64'hE703_7ED1_A0B4_28DB ^ 64'(seed);
    bus_state = 64'h8EBC_6AF0_9C88_C6E3 ^ 64'(seed);
    for (int x = -8192; x < 8192; x++) begin
      root_table[x + 8192] = (x < 0) ? -isqrt(-x * 256) : isqrt(x * 256);
    end

    lines_closed = 0;
    echo_on = 1'b0;
    delay_on = 1'b0;
    echo_percent = 100;
    delay_percent = 100;
    ready_percent = 0;
    ready_hold_low = 1'b0;
    echo_limit = 1 << 30;
    echo_release_after = -1;
    echo_release_cycles = 0;
    echo_release_wait = -1;
    release_delay_taken = 1'b0;
    release_echo_taken = 1'b0;
    flush_request = 1'b0;
    timing_on = 1'b0;
    backpressure_watch = 1'b0;
    core_edge = 0;
    last_core_rise = 0.0;
    reset_edges = 0;
    core_quiet = 1'b0;
    echo_next = 0;
    delay_next = 0;
    echo_on_port = 0;
    delay_on_port = 0;
    echo_owner = 0;
    delay_owner = 0;
    pixel_next = 0;
    echo_taken = 0;
    delay_taken = 0;
    pixels_taken = 0;
    stall_before = 1'b0;
    data_before = 64'h0;
    delay_idle_edges = 0;
    stalled_edges = 0;
    echo_during_stop = 0;
    fabric_reset_edges = 0;

    echo_valid = 1'b0;
    echo_data = 128'h0;
    dly_valid = 1'b0;
    dly_data = 128'h0;
    pix_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = 12'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = 32'h0;
    other_slave_wait = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;

    power_up();
    case (test_name)
      "workload":     run_workload();
      "random":       run_random();
      "core_reset":   run_core_reset();
      "fabric_reset": run_fabric_reset();
      "first_access": run_first_access();
      "registers":    run_registers();
      "window":       run_window();
      "boundary":     run_boundary();
      "stall":        run_stall();
      "overlap":      run_overlap();
      "overrun":      run_overrun();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    wait_core(50);
    if (pixel_next != expect_beat.size()) fail($sformatf("%0d pixel beats expected but not seen", expect_beat.size() - pixel_next));
    report_phases();
    finish_run();
  end

  // Watchdog, sized per run in core cycles
  initial begin
    int limit_cycles;
    wait (clocks_ready);
    case (test_name)
      "workload": limit_cycles = 64000;
      "window":   limit_cycles = 117000;
      "random":   limit_cycles = 106000;
      default:    limit_cycles = 43000;
    endcase
    #(real'(limit_cycles) * core_period);
    $display("ERROR watchdog: %s still running after %0d core cycles", test_name, limit_cycles);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
