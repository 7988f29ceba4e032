// Self-checking testbench of xeng_top, written from the interface specification.
module xeng_tb;

  // sizes
  localparam int WORDS = 384;            // words in a block-set
  localparam int PAIRS = 3072;           // channel x i x j
  localparam int BEATS = 1728;           // beats in an integration
  localparam int SLOTS = 8;              // integrations awaiting their dump
  localparam int ALTS = 3;               // configurations a block-set may have run with
  localparam int PENDING = 8;            // block-sets held while a choice is open
  localparam int IMAGES = 8;             // register images one block-set may have taken
  localparam int FILE_WORDS = 262144;
  localparam int FILE_BEATS = 65536;

  // register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_LENGTH = 12'h004;
  localparam logic [11:0] ADDR_THRESHOLD = 12'h008;
  localparam logic [11:0] ADDR_MEDIAN_STEP = 12'h00C;
  localparam logic [11:0] ADDR_MAD_STEP = 12'h010;
  localparam logic [11:0] ADDR_LANES = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_INTEGRATION = 12'h01C;

  // stimulus modes
  localparam int MODE_RANDOM = 0;        // uniform samples, one weight in ten zero
  localparam int MODE_ACTIVE = 1;        // uniform samples, weights 8 to 15
  localparam int MODE_FULL = 2;          // (-8,-8) or (7,7) by input, weight 15
  localparam int MODE_NOMINAL = 3;       // steady power per input, with outliers and zero weights
  localparam int MODE_SPREAD = 4;        // moderate power at sample 0, full range after
  localparam int MODE_FIXED = 5;         // one sample value everywhere

  localparam int VALID_ALWAYS = 0;
  localparam int VALID_MOSTLY = 1;
  localparam int VALID_BURSTS = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_MOSTLY = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_ALTERNATE = 3;
  localparam int READY_BURSTS = 4;

  localparam int OP_WRITE = 0;           // write, with pslverr as the map gives
  localparam int OP_READ = 1;            // read, with pslverr as the map gives
  localparam int OP_CHECK = 2;           // read and compare with the register image
  localparam int OP_INTEGRATION = 3;     // read INTEGRATION against the count of dumped integrations

  typedef struct packed {
    logic       enable;
    logic [7:0] length;
    logic [7:0] threshold;
    logic [7:0] median_step;
    logic [7:0] mad_step;
  } config_t;

  localparam config_t RESET_CONFIG = '{enable: 1'b0, length: 8'd16, threshold: 8'h40,
                                       median_step: 8'h02, mad_step: 8'h01};

  // ports
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic [47:0]  sample_data = '0;
  logic         sample_valid = 1'b0;
  logic         sample_first = 1'b0;
  logic         sample_ready;
  logic [127:0] dump_data;
  logic         dump_valid;
  logic         dump_last;
  logic         dump_ready = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [19:0]  scan_in = '0;
  logic [19:0]  scan_out;

  xeng_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_ready (sample_ready),
    .dump_data    (dump_data),
    .dump_valid   (dump_valid),
    .dump_last    (dump_last),
    .dump_ready   (dump_ready),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string       test_name = "workload";
  string       reset_kind = "core";
  int unsigned seed = 1;
  real         period_ns = 8.51;
  real         half_ns = 4.255;
  real         pclk_offset_ns = 3.7;
  real         reset_ns = 65.6;
  real         sweep_step_ns = 0.0;
  bit          verbose = 1'b0;
  logic [31:0] random_state = 32'h1234_5678;

  // bookkeeping
  int      error_count = 0;
  longint  cycle = 0;
  bit      checking = 1'b0;            // outputs are judged from the first reset release on
  int      lanes = 0;
  int      integrations_checked = 0;
  longint  beats_checked = 0;

  // driver state
  typedef struct packed {
    logic [3:0] mode;
    logic       flag;
    logic [8:0] count;
    logic       silent;
    logic       junk;
  } request_t;

  request_t    requests [$];           // block-sets still to be made
  logic [49:0] stimulus [$];           // {word 0 mark, sample_first, sample_data}
  int          valid_mode = VALID_ALWAYS;
  int          ready_mode = READY_ALWAYS;
  int          ready_percent = 50;
  bit          gate_word0 = 1'b0;       // hold back the next word marked as word 0
  int          burst_left = 0;
  int          gap_left = 0;
  int          ready_run = 0;
  bit          ready_level = 1'b1;
  bit          stream_on = 1'b0;
  int          stream_mode = MODE_RANDOM;
  int          stream_left = -1;
  int          boundary_stall = 0;      // cycles dump_ready stays low from each integration's first beat
  int          boundary_left = 0;
  int          boundary_number = -1;
  bit          hold_last = 1'b0;        // keep dump_ready low while dump_last is offered
  bit          last_held = 1'b0;
  int          hold_position = -1;      // offer no word while the block-set stands at this word
  bit          offer_plan [$];          // offers that override valid_mode, one a cycle

  // stimulus shapes
  int          nominal [96];
  bit          full_negative [32];
  int          outlier_percent = 0;
  int          zero_percent = 0;
  int          fixed_re = 0;
  int          fixed_im = 0;
  int          fixed_weight = 15;

  // configuration tracking
  config_t     registers = RESET_CONFIG;   // APB registers as written
  config_t     history [$];                // images the core may hold now
  longint      history_serial [$];
  longint      history_pushes = 0;
  int          apb_resets = 0;
  real         apb_release_ns = -1.0e9;
  bit          apb_lock = 1'b0;
  bit          poll_on = 1'b0;

  // alignment model
  bit          aligned = 1'b0;
  int          position = 0;
  bit          restart_held = 1'b0;    // a block-set restarted while CTRL.enable is clear waits for it
  int          held_edges = 0;         // clk edges since that restart
  int          restarts_held = 0;
  logic [47:0] blockset [WORDS];
  config_t     blockset_configs [$];
  longint      blockset_serial = 0;
  longint      word0_cycles [$];
  real         word0_times [$];
  int          words_discarded = 0;
  int          partials_discarded = 0;

  // blanking and correlation model
  int          median [96];
  int          mad [96];
  int          work_median [96];
  int          work_mad [96];
  logic [47:0] work_words [WORDS];
  config_t     run_configs [$];
  int          part_real [PAIRS];
  int          part_imag [PAIRS];
  int          part_weight [PAIRS];
  int          part_count [PAIRS];
  int          acc_real [PAIRS];
  int          acc_imag [PAIRS];
  int          acc_weight [PAIRS];
  int          acc_count [PAIRS];
  int          pair_first [576];
  int          pair_second [576];
  int          integration_position = 0;
  int          integration_length = 0;
  int          integration_number = 0;
  longint      samples_blanked = 0;

  // configuration choice left open
  bit          fork_open = 1'b0;
  config_t     fork_configs [ALTS];
  int          fork_median [ALTS][96];
  int          fork_mad [ALTS][96];
  config_t     resolved_config;
  int          resolved_total = 0;
  logic [47:0] pending_words [PENDING][WORDS];
  config_t     pending_configs [PENDING][IMAGES];
  int          pending_config_count [PENDING];
  int          pending_head = 0;
  int          pending_size = 0;

  // scoreboard
  logic [95:0] expected [SLOTS][ALTS][PAIRS];
  bit          received [SLOTS][PAIRS];
  int          slot_number [SLOTS];
  int          slot_alts [SLOTS];
  int          slot_count [SLOTS];
  logic [2:0]  slot_alive [SLOTS];
  int          slot_head = 0;
  int          slot_size = 0;
  bit          stall_seen = 1'b0;
  logic [127:0] stall_data;
  int          mismatch_prints = 0;

  // integration register tracking
  int          last_count = 0;
  int          count_values [$];
  real         count_times [$];

  // port levels from the first word 0 after a core reset
  bit          timeline_on = 1'b0;
  int          timeline_base = 0;
  logic [2:0]  timeline [$];

  // coverage of the blanking cases
  int          cover_clamp = 0;
  int          cover_median_top = 0;
  int          cover_mad_bottom = 0;
  int          cover_large_step = 0;
  int          cover_threshold_zero = 0;
  int          cover_threshold_full = 0;
  int          cover_outlier = 0;
  int          cover_zero_weight = 0;
  int          cover_full_weight_sum = 0;
  int          cover_full_count = 0;

  // reference model files
  logic [51:0]  file_words [FILE_WORDS];
  logic [127:0] file_beats [FILE_BEATS];
  int           file_index [int unsigned];
  bit           file_used [FILE_BEATS];
  bit           file_check = 1'b0;
  int           file_matched = 0;

  // REPORTING

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  function automatic void error(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("ERROR %0.3f ns: %s", now_ns(), message);
    end
    if (error_count == 200) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    $display("ERROR %0.3f ns: %s", now_ns(), message);
    $display("BENCH FAIL: %0d errors before this one", error_count);
    $finish;
  endfunction

  function automatic void note(string message);
    if (verbose) begin
      $display("%0.3f ns: %s", now_ns(), message);
    end
  endfunction

  // RANDOM NUMBERS

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic real random_fraction();
    return real'(random32() % 32'd1000000) / 1000000.0;
  endfunction

  // TIME

  // Moves t off both clocks' rising edges, so the bench and the core agree on the edge a change meets.
  function automatic real safe_time(real t);
    real clock_phase;
    real apb_phase;
    for (int step = 0; step < 200; step++) begin
      clock_phase = (t - half_ns) - 2.0 * half_ns * $floor((t - half_ns) / (2.0 * half_ns));
      apb_phase = (t - pclk_offset_ns) - 20.0 * $floor((t - pclk_offset_ns) / 20.0);
      if (clock_phase > 0.3 && clock_phase < 2.0 * half_ns - 0.3 && apb_phase > 0.3 && apb_phase < 19.7) begin
        return t;
      end
      t = t + 0.29;
    end
    return t;
  endfunction

  task automatic wait_until_ns(real t);
    if (t > now_ns()) begin
      #((t - now_ns()) * 1ns);
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // STIMULUS

  function automatic logic [11:0] pack_input(int re, int im, int weight);
    logic [3:0] re_bits;
    logic [3:0] im_bits;
    logic [3:0] weight_bits;
    re_bits = re[3:0];
    im_bits = im[3:0];
    weight_bits = weight[3:0];
    return {weight_bits, im_bits, re_bits};
  endfunction

  function automatic int clip(int value);
    if (value > 7) return 7;
    if (value < -8) return -8;
    return value;
  endfunction

  function automatic logic [11:0] make_input(int mode, int sample, int channel, int input_number);
    int re;
    int im;
    int weight;
    int level;
    case (mode)
      MODE_ACTIVE: begin
        re = random_range(-8, 7);
        im = random_range(-8, 7);
        weight = random_range(8, 15);
      end
      MODE_FULL: begin
        re = full_negative[input_number] ? -8 : 7;
        im = re;
        weight = 15;
      end
      MODE_NOMINAL: begin
        level = nominal[channel * 32 + input_number];
        re = clip((random32() % 2 == 0 ? level : -level) + random_range(-1, 1));
        im = clip((random32() % 2 == 0 ? level : -level) + random_range(-1, 1));
        weight = random_range(6, 15);
        if (chance(outlier_percent)) begin
          re = random_range(0, 1) == 0 ? -8 : 7;
          im = random_range(0, 1) == 0 ? -8 : 7;
        end
        if (chance(zero_percent)) begin
          weight = 0;
        end
      end
      MODE_SPREAD: begin
        if (sample == 0) begin
          re = random_range(0, 1) == 0 ? -random_range(2, 3) : random_range(2, 3);
          im = random_range(0, 1) == 0 ? -random_range(2, 3) : random_range(2, 3);
        end else begin
          re = random_range(-8, 7);
          im = random_range(-8, 7);
        end
        weight = random_range(1, 15);
      end
      MODE_FIXED: begin
        re = fixed_re;
        im = fixed_im;
        weight = fixed_weight;
      end
      default: begin
        re = random_range(-8, 7);
        im = random_range(-8, 7);
        weight = chance(10) ? 0 : random_range(1, 15);
      end
    endcase
    return pack_input(re, im, weight);
  endfunction

  function automatic logic [47:0] make_word(int mode, int word_position, bit silent_first_sample);
    logic [47:0] word;
    int sample;
    int channel;
    int group;
    sample = word_position / 24;
    channel = (word_position % 24) / 8;
    group = word_position % 8;
    for (int lane = 0; lane < 4; lane++) begin
      word[12 * lane +: 12] = make_input(mode, sample, channel, 4 * group + lane);
      if (silent_first_sample && sample == 0) begin
        word[12 * lane + 8 +: 4] = 4'd0;
      end
    end
    return word;
  endfunction

  // Asks for the first count words of a block-set. A partial that the core is to discard gets zero weights on
  // sample 0, so that it could not step a tracker even if the blanking unit had seen it.
  function automatic void push_blockset(int mode, bit flag = 1'b1, int count = WORDS, bit silent = 1'b0);
    requests.push_back('{mode: 4'(mode), flag: flag, count: 9'(count), silent: silent, junk: 1'b0});
  endfunction

  // Asks for words of no block-set, without sample_first.
  function automatic void push_junk(int count);
    requests.push_back('{mode: 4'(MODE_RANDOM), flag: 1'b0, count: 9'(count), silent: 1'b0, junk: 1'b1});
  endfunction

  // The words are made in one place only, because every call of the generator would be compiled in full.
  function automatic void expand_requests();
    request_t request;
    logic [47:0] word;
    while (requests.size() != 0) begin
      request = requests.pop_front();
      for (int index = 0; index < int'(request.count); index++) begin
        if (request.junk) begin
          word = make_word(int'(request.mode), random_range(24, WORDS - 1), 1'b0);
          stimulus.push_back({2'b00, word});
        end else begin
          word = make_word(int'(request.mode), index, request.silent);
          stimulus.push_back({index == 0, request.flag && index == 0, word});
        end
      end
    end
  endfunction

  function automatic void set_nominal();
    for (int state = 0; state < 96; state++) begin
      nominal[state] = random_range(1, 4);
    end
    for (int input_number = 0; input_number < 32; input_number++) begin
      full_negative[input_number] = random32() % 2 == 0;
    end
  endfunction

  // CONFIGURATION TRACKING

  function automatic void history_push(config_t image);
    history.push_back(image);
    history_serial.push_back(++history_pushes);
  endfunction

  function automatic void history_set(config_t image);
    history.delete();
    history_serial.delete();
    history_push(image);
  endfunction

  function automatic void add_config(config_t image);
    foreach (blockset_configs[k]) begin
      if (blockset_configs[k] == image) return;
    end
    blockset_configs.push_back(image);
  endfunction

  function automatic bit same_blanking(config_t a, config_t b);
    return a.threshold == b.threshold && a.median_step == b.median_step && a.mad_step == b.mad_step;
  endfunction

  // MODEL: INPUT ALIGNMENT

  function automatic bit enable_possible();
    foreach (history[k]) begin
      if (history[k].enable) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void accept_word(logic first, logic [47:0] data);
    bit enabled;
    bit restart;
    restart = 1'b0;
    enabled = 1'b0;
    foreach (history[k]) begin
      if (history[k].enable) enabled = 1'b1;
    end
    if (history.size() == 0) begin
      error("a sample was taken while the core held no configuration");
    end

    if (!aligned) begin
      if (!enabled) error("a sample was taken while CTRL.enable was clear");
      if (!first) begin
        words_discarded++;
        return;
      end
      aligned = 1'b1;
      position = 0;
    end else if (first && position != 0) begin
      partials_discarded++;
      position = 0;
      restart = 1'b1;
    end

    // A restart cannot be refused, since sample_ready is registered. While CTRL.enable is clear the flagged word
    // and the one in flight go in, and the rest waits (see sample_edge).
    if (restart && !enabled && !restart_held) begin
      restart_held = 1'b1;
      held_edges = 0;
      restarts_held++;
    end

    // word 0 takes the images the core may hold, and later ones until the word has surely reached blanking
    if (position == 0) begin
      if (!enabled && !restart) error("word 0 of a block-set was taken while CTRL.enable was clear");
      blockset_configs.delete();
      foreach (history[k]) begin
        if (history[k].enable || !enabled) add_config(history[k]);
      end
      blockset_serial = history_pushes;
      word0_cycles.push_back(cycle);
      word0_times.push_back(now_ns());
    end else if (position < 8 && blockset_serial != history_pushes) begin
      foreach (history[k]) begin
        if (history_serial[k] > blockset_serial) add_config(history[k]);
      end
      blockset_serial = history_pushes;
    end

    blockset[position] = data;
    position++;
    if (position == WORDS) begin
      position = 0;
      complete_blockset();
    end
  endfunction

  function automatic void complete_blockset();
    if (pending_size == PENDING) begin
      fatal("bench: too many block-sets wait for an open configuration choice");
    end
    for (int index = 0; index < WORDS; index++) begin
      pending_words[(pending_head + pending_size) % PENDING][index] = blockset[index];
    end
    if (blockset_configs.size() > IMAGES) begin
      fatal("bench: too many register images are possible for one block-set");
    end
    pending_config_count[(pending_head + pending_size) % PENDING] = blockset_configs.size();
    foreach (blockset_configs[k]) begin
      pending_configs[(pending_head + pending_size) % PENDING][k] = blockset_configs[k];
    end
    pending_size++;
  endfunction

  function automatic void drain_pending();
    while (!fork_open && pending_size > 0) begin
      for (int index = 0; index < WORDS; index++) begin
        work_words[index] = pending_words[pending_head][index];
      end
      run_configs.delete();
      for (int k = 0; k < pending_config_count[pending_head]; k++) begin
        run_configs.push_back(pending_configs[pending_head][k]);
      end
      pending_head = (pending_head + 1) % PENDING;
      pending_size--;
      run_blockset();
    end
  endfunction

  // MODEL: BLANKING AND CORRELATION

  function automatic void reset_trackers();
    for (int state = 0; state < 96; state++) begin
      median[state] = 0;
      mad[state] = 255;
    end
  endfunction

  function automatic int minimum(int a, int b);
    return a < b ? a : b;
  endfunction

  function automatic int distance(int a, int b);
    return a > b ? a - b : b - a;
  endfunction

  // Blanks and correlates work_words with the trackers in work_median and work_mad, into part_*.
  function automatic void process_blockset(config_t image);
    int re [32];
    int im [32];
    int weight [32];
    logic [11:0] field;
    int state;
    int raw_power;
    int power;
    int old_median;
    int old_mad;
    int error_size;
    int product;
    int index;
    int first;
    int second;
    int threshold;
    int median_step;
    int mad_step;

    threshold = int'(image.threshold);
    median_step = int'(image.median_step);
    mad_step = int'(image.mad_step);
    for (index = 0; index < PAIRS; index++) begin
      part_real[index] = 0;
      part_imag[index] = 0;
      part_weight[index] = 0;
      part_count[index] = 0;
    end

    // Unrolled, these loops would be copied into every caller, so unrolling is turned off.
    for (int sample = 0; sample < 16; sample++) begin
      /*verilator unroll_disable*/
      for (int channel = 0; channel < 3; channel++) begin
        /*verilator unroll_disable*/

        // blanking
        for (int input_number = 0; input_number < 32; input_number++) begin
          /*verilator unroll_disable*/
          field = work_words[sample * 24 + channel * 8 + input_number / 4][12 * (input_number % 4) +: 12];
          re[input_number] = int'($signed(field[3:0]));
          im[input_number] = int'($signed(field[7:4]));
          weight[input_number] = int'(field[11:8]);
          state = channel * 32 + input_number;
          if (weight[input_number] == 0) begin
            if (sample == 0) cover_zero_weight++;
            continue;
          end
          raw_power = 2 * (re[input_number] * re[input_number] + im[input_number] * im[input_number]);
          power = minimum(raw_power, 255);
          if (raw_power > 255) cover_clamp++;
          old_median = work_median[state];
          old_mad = work_mad[state];
          error_size = distance(power, old_median);
          if (16 * error_size > threshold * old_mad) begin
            weight[input_number] = 0;
            samples_blanked++;
            if (threshold == 0) cover_threshold_zero++;
            else if (threshold == 255) cover_threshold_full++;
            else cover_outlier++;
          end
          if (sample == 0) begin
            if (power > old_median) begin
              work_median[state] = old_median + minimum(median_step, power - old_median);
              if (median_step == 255) cover_large_step++;
              if (work_median[state] == 255 && power - old_median < median_step) cover_median_top++;
            end else if (power < old_median) begin
              work_median[state] = old_median - minimum(median_step, old_median - power);
            end
            if (error_size > old_mad) begin
              work_mad[state] = old_mad + minimum(mad_step, error_size - old_mad);
            end else if (error_size < old_mad) begin
              work_mad[state] = old_mad - minimum(mad_step, old_mad - error_size);
              if (work_mad[state] == 0 && old_mad - error_size < mad_step) cover_mad_bottom++;
            end
          end
        end

        // correlation
        for (int pair = 0; pair < 576; pair++) begin
          first = pair_first[pair];
          second = pair_second[pair];
          product = weight[first] * weight[second];
          if (product != 0) begin
            index = channel * 1024 + first * 32 + second;
            part_real[index] += product * (re[first] * re[second] + im[first] * im[second]);
            part_imag[index] += product * (im[first] * re[second] - re[first] * im[second]);
            part_weight[index] += product;
            part_count[index] += 1;
          end
        end
      end
    end
  endfunction

  function automatic logic [95:0] pack_total(int real_part, int imag_part, int weight_sum, int count);
    logic [31:0] real_bits;
    logic [31:0] imag_bits;
    logic [31:0] weight_bits;
    logic [31:0] count_bits;
    real_bits = real_part;
    imag_bits = imag_part;
    weight_bits = weight_sum;
    count_bits = count;
    return {weight_bits[19:0], count_bits[11:0], imag_bits, real_bits};
  endfunction

  function automatic int slot_open(int alternatives);
    int slot;
    if (slot_size == SLOTS) begin
      fatal("bench: more integrations await their dump than the scoreboard holds");
    end
    slot = (slot_head + slot_size) % SLOTS;
    slot_number[slot] = integration_number;
    slot_alts[slot] = alternatives;
    slot_count[slot] = 0;
    slot_alive[slot] = 3'((1 << alternatives) - 1);
    for (int index = 0; index < PAIRS; index++) begin
      received[slot][index] = 1'b0;
    end
    slot_size++;
    return slot;
  endfunction

  function automatic void run_blockset();
    config_t choices [$];
    bit found;
    bit last;
    int slot;
    int index;

    // length of a new integration
    if (integration_position == 0) begin
      integration_length = int'(run_configs[0].length);
      foreach (run_configs[k]) begin
        if (int'(run_configs[k].length) != integration_length) begin
          fatal("bench: LENGTH is ambiguous at the start of an integration");
        end
      end
      if (integration_length == 0) begin
        error("an integration started with LENGTH 0");
        integration_length = 256;
      end
      for (index = 0; index < PAIRS; index++) begin
        acc_real[index] = 0;
        acc_imag[index] = 0;
        acc_weight[index] = 0;
        acc_count[index] = 0;
      end
    end

    // distinct blanking settings
    foreach (run_configs[k]) begin
      found = 1'b0;
      foreach (choices[m]) begin
        if (same_blanking(choices[m], run_configs[k])) found = 1'b1;
      end
      if (!found) choices.push_back(run_configs[k]);
    end
    if (choices.size() > ALTS) begin
      fatal("bench: too many configurations are possible for one block-set");
    end
    last = integration_position + 1 >= integration_length;
    if (choices.size() > 1 && !last) begin
      fatal("bench: the configuration is ambiguous inside an integration");
    end

    // one pass per configuration the block-set may have run with
    slot = last ? slot_open(choices.size()) : -1;
    foreach (choices[k]) begin
      work_median = median;
      work_mad = mad;
      process_blockset(choices[k]);
      fork_median[k] = work_median;
      fork_mad[k] = work_mad;
      fork_configs[k] = choices[k];
      if (last) begin
        for (int pair = 0; pair < 576; pair++) begin
          for (int channel = 0; channel < 3; channel++) begin
            index = channel * 1024 + pair_first[pair] * 32 + pair_second[pair];
            expected[slot][k][index] = pack_total(acc_real[index] + part_real[index],
                                                  acc_imag[index] + part_imag[index],
                                                  acc_weight[index] + part_weight[index],
                                                  acc_count[index] + part_count[index]);
            if (acc_weight[index] + part_weight[index] == 918000) cover_full_weight_sum++;
            if (acc_count[index] + part_count[index] == 4080) cover_full_count++;
          end
        end
      end else begin
        for (index = 0; index < PAIRS; index++) begin
          acc_real[index] += part_real[index];
          acc_imag[index] += part_imag[index];
          acc_weight[index] += part_weight[index];
          acc_count[index] += part_count[index];
        end
      end
    end
    if (choices.size() == 1) begin
      median = work_median;
      mad = work_mad;
      resolved_config = choices[0];
    end else begin
      fork_open = 1'b1;
    end

    integration_position++;
    if (last) begin
      integration_position = 0;
      integration_number = (integration_number + 1) % 65536;
    end
  endfunction

  function automatic void model_core_reset();
    aligned = 1'b0;
    position = 0;
    restart_held = 1'b0;
    integration_position = 0;
    integration_number = 0;
    fork_open = 1'b0;
    pending_size = 0;
    slot_size = 0;
    stall_seen = 1'b0;
    reset_trackers();
    history.delete();
    history_serial.delete();
    last_count = 0;
    count_values.push_back(0);
    count_times.push_back(now_ns());
  endfunction

  // SCOREBOARD

  function automatic string tag_text(logic [127:0] data);
    return $sformatf("{integration %0d, channel %0d, i %0d, j %0d}", data[127:112], data[107:106],
                     data[105:101], data[100:96]);
  endfunction

  function automatic string total_text(logic [95:0] total);
    return $sformatf("real %0d imag %0d weight %0d count %0d", $signed(total[31:0]), $signed(total[63:32]),
                     total[95:76], total[75:64]);
  endfunction

  function automatic void check_beat(logic [127:0] data, logic last);
    int slot;
    int channel;
    int first;
    int second;
    int index;
    logic [2:0] hits;

    beats_checked++;
    channel = int'(data[107:106]);
    first = int'(data[105:101]);
    second = int'(data[100:96]);
    if (data[111:108] != 4'd0 || channel > 2 || (first / 4) > (second / 4)) begin
      error($sformatf("dump beat with a malformed tag %h", data[127:96]));
      return;
    end
    if (slot_size == 0) begin
      error($sformatf("dump beat %s while no integration is due", tag_text(data)));
      return;
    end
    slot = slot_head;
    if (int'(data[127:112]) != slot_number[slot]) begin
      error($sformatf("dump beat %s while integration %0d has %0d of %0d beats", tag_text(data),
                      slot_number[slot], slot_count[slot], BEATS));
      return;
    end
    index = channel * 1024 + first * 32 + second;
    if (received[slot][index]) begin
      error($sformatf("dump beat %s arrived twice", tag_text(data)));
      return;
    end
    received[slot][index] = 1'b1;

    hits = '0;
    for (int k = 0; k < slot_alts[slot]; k++) begin
      if (expected[slot][k][index] == data[95:0]) hits[k] = 1'b1;
    end
    if ((hits & slot_alive[slot]) == '0) begin
      if (mismatch_prints < 12) begin
        mismatch_prints++;
        $display("  beat %s: got %s", tag_text(data), total_text(data[95:0]));
        if (slot_alts[slot] == 1) begin
          $display("  expected %s", total_text(expected[slot][0][index]));
        end
        for (int k = 0; k < slot_alts[slot] && slot_alts[slot] > 1; k++) begin
          $display("  expected %s (threshold %h, median step %h, MAD step %h)",
                   total_text(expected[slot][k][index]), fork_configs[k].threshold,
                   fork_configs[k].median_step, fork_configs[k].mad_step);
        end
      end
      error($sformatf("dump beat %s has the wrong totals", tag_text(data)));
    end else begin
      slot_alive[slot] = slot_alive[slot] & hits;
    end

    slot_count[slot]++;
    if (last != (slot_count[slot] == BEATS)) begin
      error($sformatf("dump_last is %0d on beat %0d of integration %0d", last, slot_count[slot],
                      slot_number[slot]));
    end
    if (slot_count[slot] == BEATS) begin
      finish_integration(slot);
    end
  endfunction

  function automatic void finish_integration(int slot);
    int choice;
    integrations_checked++;
    if (slot_alts[slot] > 1) begin
      choice = 0;
      for (int k = ALTS - 1; k >= 0; k--) begin
        if (slot_alive[slot][k]) choice = k;
      end
      if (fork_open) begin
        median = fork_median[choice];
        mad = fork_mad[choice];
        resolved_config = fork_configs[choice];
        resolved_total++;
        fork_open = 1'b0;
      end
      note($sformatf("integration %0d ran its last block-set with threshold %h", slot_number[slot],
                     resolved_config.threshold));
    end
    slot_head = (slot_head + 1) % SLOTS;
    slot_size--;
  endfunction

  function automatic void check_file_beat(logic [127:0] data);
    int unsigned key;
    int index;
    key = data[127:96];
    if (!file_index.exists(key)) begin
      error($sformatf("dump beat %s is not among the reference model's beats", tag_text(data)));
      return;
    end
    index = file_index[key];
    if (file_used[index]) begin
      error($sformatf("dump beat %s repeats a reference model beat", tag_text(data)));
      return;
    end
    file_used[index] = 1'b1;
    if (file_beats[index][95:0] != data[95:0]) begin
      error($sformatf("dump beat %s: got %s, the reference model gives %s", tag_text(data),
                      total_text(data[95:0]), total_text(file_beats[index][95:0])));
      return;
    end
    file_matched++;
  endfunction

  // CLOCK DOMAIN MONITOR AND DRIVER

  function automatic bit head_gated();
    return gate_word0 && stimulus.size() > 0 && stimulus[0][49];
  endfunction

  function automatic void sample_edge();
    bit enabled;
    cycle++;
    if (!rst_n) begin
      if (checking && (sample_ready !== 1'b0 || dump_valid !== 1'b0 || dump_last !== 1'b0)) begin
        error("sample_ready, dump_valid or dump_last is high during rst_n");
      end
      stall_seen = 1'b0;
      return;
    end
    if (!checking) return;

    if ($isunknown({sample_ready, dump_valid, dump_last})) begin
      error("a control output of the sample or dump port is unknown");
    end
    if (dump_valid === 1'b1 && $isunknown(dump_data)) begin
      error("dump_data is unknown while dump_valid is high");
    end

    // dump beat held while stalled
    if (stall_seen && (dump_valid !== 1'b1 || dump_data !== stall_data)) begin
      error("dump_valid or dump_data changed while dump_ready was low");
    end
    stall_seen = dump_valid === 1'b1 && !dump_ready;
    stall_data = dump_data;

    // no enabled configuration can be in the core, so no block-set may start
    if ((!aligned || position == 0) && sample_ready === 1'b1) begin
      enabled = 1'b0;
      foreach (history[k]) begin
        if (history[k].enable) enabled = 1'b1;
      end
      if (!enabled) error("sample_ready is high at a block-set boundary while CTRL.enable is clear");
    end

    // restarted block-set waiting for CTRL.enable, reported once
    if (restart_held) begin
      held_edges++;
      if (enable_possible()) begin
        restart_held = 1'b0;
      end else if (held_edges > 1 && sample_ready === 1'b1) begin
        error($sformatf("sample_ready is high %0d cycles after a restart by sample_first while CTRL.enable is clear",
                        held_edges));
        restart_held = 1'b0;
      end
    end

    // sample transfer; the head may have been withdrawn since it was offered
    if (sample_valid && sample_ready === 1'b1) begin
      if (stimulus.size() != 0 && stimulus[0][48:0] == {sample_first, sample_data}) begin
        void'(stimulus.pop_front());
      end
      accept_word(sample_first, sample_data);
    end

    // dump transfer
    if (dump_valid === 1'b1 && dump_ready) begin
      check_beat(dump_data, dump_last);
      if (file_check) check_file_beat(dump_data);
      if (dump_last === 1'b1) begin
        last_count = (last_count + 1) % 65536;
        count_values.push_back(last_count);
        count_times.push_back(now_ns());
      end
    end

    // block-sets are modelled here only, after any open choice was settled by this edge's beat
    drain_pending();

    // port levels for the reset comparison
    if (timeline_on) begin
      if (word0_cycles.size() > timeline_base) timeline.push_back({sample_ready, dump_valid, dump_last});
    end
  endfunction

  function automatic void drive_edge();
    bit offer;
    logic [31:0] low;
    logic [31:0] high;

    // sample stream
    case (valid_mode)
      VALID_MOSTLY: offer = chance(95);
      VALID_BURSTS: begin
        if (burst_left > 0) begin
          burst_left--;
          offer = 1'b1;
        end else if (gap_left > 0) begin
          gap_left--;
          offer = 1'b0;
        end else begin
          burst_left = chance(20) ? 0 : random_range(1, 48);
          gap_left = random_range(1, 60);
          offer = 1'b1;
        end
      end
      default: offer = 1'b1;
    endcase
    if (offer_plan.size() != 0) begin
      offer = offer_plan.pop_front();
    end else if (aligned && position == hold_position) begin
      offer = 1'b0;
    end
    if (offer && stimulus.size() > 0 && !head_gated()) begin
      sample_valid = 1'b1;
      sample_first = stimulus[0][48];
      sample_data = stimulus[0][47:0];
    end else begin
      sample_valid = 1'b0;
      low = random32();
      high = random32();
      sample_first = high[31];
      sample_data = {high[15:0], low};
    end

    // dump port
    case (ready_mode)
      READY_MOSTLY: dump_ready = chance(90);
      READY_RANDOM: dump_ready = chance(ready_percent);
      READY_ALTERNATE: dump_ready = cycle % 2 == 0;
      READY_BURSTS: begin
        if (ready_run == 0) begin
          ready_level = !ready_level;
          ready_run = ready_level ? random_range(1, 600) : random_range(1, 2500);
        end
        ready_run--;
        dump_ready = ready_level;
      end
      default: dump_ready = 1'b1;
    endcase

    // stalls placed on integration boundaries override the mode
    if (boundary_left > 0) begin
      boundary_left--;
      dump_ready = 1'b0;
    end else if (boundary_stall > 0 && dump_valid === 1'b1 && int'(dump_data[127:112]) != boundary_number) begin
      boundary_number = int'(dump_data[127:112]);
      boundary_left = boundary_stall - 1;
      dump_ready = 1'b0;
    end
    if (hold_last && dump_valid === 1'b1 && dump_last === 1'b1) begin
      dump_ready = 1'b0;
      last_held = 1'b1;
    end
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      sample_edge();
      #(half_ns * 0.5 * 1ns);
      drive_edge();
    end
  end

  // stream of block-sets, kept one block-set ahead of the driver
  initial begin
    forever begin
      @(posedge clk);
      if (stream_on && stream_left != 0 && stimulus.size() < WORDS && requests.size() == 0) begin
        push_blockset(stream_mode);
        if (stream_left > 0) stream_left--;
      end
      expand_requests();
    end
  end

  // APB

  int apb_edges_out_of_reset = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_edges_out_of_reset = 0;
      if (checking && apb_pready !== 1'b0) error("apb_pready is high during presetn");
    end else if (checking) begin
      apb_edges_out_of_reset++;
      if ($isunknown(apb_pready)) error("apb_pready is unknown");
      if (apb_edges_out_of_reset > 4 && apb_pready !== 1'b1) error("apb_pready is low out of reset");
      if (apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown({apb_prdata, apb_pslverr})) begin
        error("apb_prdata or apb_pslverr is unknown in an access phase");
      end
    end
  end

  function automatic bit read_write_address(logic [11:0] address);
    return address == ADDR_CTRL || address == ADDR_LENGTH || address == ADDR_THRESHOLD ||
           address == ADDR_MEDIAN_STEP || address == ADDR_MAD_STEP;
  endfunction

  function automatic bit mapped_address(logic [11:0] address);
    return read_write_address(address) || address == ADDR_LANES || address == ADDR_STATUS ||
           address == ADDR_INTEGRATION;
  endfunction

  function automatic logic [31:0] register_value(logic [11:0] address);
    case (address)
      ADDR_CTRL: return {31'd0, registers.enable};
      ADDR_LENGTH: return {24'd0, registers.length};
      ADDR_THRESHOLD: return {24'd0, registers.threshold};
      ADDR_MEDIAN_STEP: return {24'd0, registers.median_step};
      ADDR_MAD_STEP: return {24'd0, registers.mad_step};
      ADDR_LANES: return 32'(lanes);
      default: return 32'd0;
    endcase
  endfunction

  // The integration number crosses from clk, so a read may show any count of the last few pclk cycles,
  // or the reset value shortly after presetn.
  function automatic void judge_integration(real start, logic [31:0] data);
    bit ok;
    ok = data[15:0] == 16'(last_count);
    for (int k = count_values.size() - 1; k >= 0; k--) begin
      if (data[15:0] == 16'(count_values[k])) ok = 1'b1;
      if (count_times[k] < start - 140.0) break;
    end
    if (data[15:0] == 16'd0 && start - apb_release_ns < 140.0) ok = 1'b1;
    if (data[31:16] != 16'd0 || !ok) begin
      error($sformatf("INTEGRATION reads %h, while %0d integrations have been dumped", data, last_count));
    end
  endfunction

  // Checks an access's outcome against the register map and keeps the register image in step.
  function automatic void judge_access(int op, logic [11:0] address, logic [31:0] wdata, real start,
                                       logic [31:0] rdata, logic slverr);
    bit expect_error;
    if (op == OP_WRITE) begin
      expect_error = !read_write_address(address) || (address == ADDR_LENGTH && wdata[7:0] == 8'd0);
      if (slverr !== expect_error) begin
        error($sformatf("write of %h to %h ends with pslverr %b", wdata, address, slverr));
      end
      if (!expect_error) begin
        case (address)
          ADDR_CTRL: registers.enable = wdata[0];
          ADDR_LENGTH: registers.length = wdata[7:0];
          ADDR_THRESHOLD: registers.threshold = wdata[7:0];
          ADDR_MEDIAN_STEP: registers.median_step = wdata[7:0];
          default: registers.mad_step = wdata[7:0];
        endcase
        history_push(registers);
      end
      return;
    end
    if (slverr !== !mapped_address(address)) begin
      error($sformatf("read of %h ends with pslverr %b", address, slverr));
    end
    if (!mapped_address(address) && rdata !== 32'd0) begin
      error($sformatf("read of unmapped address %h returns %h", address, rdata));
    end
    if (op == OP_CHECK && rdata !== register_value(address)) begin
      error($sformatf("register %h reads %h, expected %h", address, rdata, register_value(address)));
    end
    if (op == OP_INTEGRATION) judge_integration(start, rdata);
  endfunction

  // APB master. Callers queue one access at a time through apb_access(); with now set, the setup phase starts at
  // once, so that it meets the next pclk edge.
  bit          apb_request = 1'b0;
  int          request_op;
  logic [11:0] request_address;
  logic [31:0] request_data;
  bit          request_now;
  logic [31:0] response_data;
  bit          response_aborted;

  initial begin
    int resets;
    int waits;
    real start;
    logic slverr;
    forever begin
      wait (apb_request);
      start = now_ns();
      response_aborted = 1'b0;
      response_data = '0;
      slverr = 1'b0;
      if (!request_now) begin
        @(posedge pclk);
        #(5ns);
      end
      resets = apb_resets;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_paddr = request_address;
      apb_pwrite = request_op == OP_WRITE;
      apb_pwdata = request_data;
      @(posedge pclk);
      #(5ns);
      apb_penable = 1'b1;
      waits = 0;
      forever begin
        @(posedge pclk);
        if (apb_resets != resets && !presetn) begin
          response_aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) begin
          response_data = apb_prdata;
          slverr = apb_pslverr;
          break;
        end
        waits++;
        if (waits == 64) fatal($sformatf("APB access to %h waits on apb_pready", request_address));
      end
      if (!response_aborted) begin
        judge_access(request_op, request_address, request_data, start, response_data, slverr);
        #(5ns);
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_paddr = 12'(random32());
      apb_pwdata = random32();
      apb_pwrite = random32() % 2 == 0;
      apb_request = 1'b0;
    end
  end

  task automatic apb_access(input int op, input logic [11:0] address, input logic [31:0] data = '0,
                     input bit now = 1'b0);
    while (apb_lock) @(posedge pclk);
    apb_lock = 1'b1;
    request_op = op;
    request_address = address;
    request_data = data;
    request_now = now;
    apb_request = 1'b1;
    wait (!apb_request);
    apb_lock = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    apb_access(OP_WRITE, address, data);
    if (response_aborted) error($sformatf("write to %h was cut by presetn", address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    apb_access(OP_READ, address);
    if (response_aborted) error($sformatf("read of %h was cut by presetn", address));
    data = response_data;
  endtask

  task automatic check_register(input logic [11:0] address, input bit now = 1'b0);
    apb_access(OP_CHECK, address, '0, now);
    if (response_aborted) error($sformatf("read of %h was cut by presetn", address));
  endtask

  task automatic check_registers();
    logic [11:0] address;
    for (int k = 0; k < 6; k++) begin
      /*verilator unroll_disable*/
      address = 12'(4 * k);
      check_register(address);
    end
  endtask

  task automatic check_integration_register();
    apb_access(OP_INTEGRATION, ADDR_INTEGRATION);
  endtask

  // Waits until the core holds the registers, then takes them as the only image it may hold.
  task automatic wait_config();
    logic [31:0] status;
    for (int attempt = 0; attempt < 400; attempt++) begin
      read_register(ADDR_STATUS, status);
      if (status[31:2] != 30'd0) error($sformatf("STATUS reads %h", status));
      if (status[1:0] == 2'b10) begin
        history_set(registers);
        return;
      end
    end
    fatal("STATUS never shows the configuration loaded and not busy");
  endtask

  task automatic configure(input config_t image);
    write_register(ADDR_LENGTH, 32'(image.length));
    write_register(ADDR_THRESHOLD, 32'(image.threshold));
    write_register(ADDR_MEDIAN_STEP, 32'(image.median_step));
    write_register(ADDR_MAD_STEP, 32'(image.mad_step));
    write_register(ADDR_CTRL, 32'(image.enable));
    wait_config();
  endtask

  // background reads while traffic runs; presetn may cut them
  initial begin
    forever begin
      @(posedge pclk);
      if (poll_on && !apb_lock && presetn && random_range(0, 40) == 0) begin
        case (random_range(0, 2))
          0: apb_access(OP_INTEGRATION, ADDR_INTEGRATION);
          1: apb_access(OP_CHECK, ADDR_LANES);
          default: apb_access(OP_READ, ADDR_STATUS);
        endcase
      end
    end
  end

  // RESETS

  function automatic void on_core_assert();
    model_core_reset();
    stimulus.delete();
    requests.delete();
  endfunction

  function automatic void on_apb_assert();
    apb_resets++;
    registers = RESET_CONFIG;
    if (rst_n) history_push(RESET_CONFIG);
  endfunction

  // Asserts the chosen resets at t (moved off the clock edges) and holds them for the minimum length.
  task automatic reset_at(input real t, input bit core, input bit apb);
    t = safe_time(t);
    wait_until_ns(t);
    if (core) begin
      rst_n = 1'b0;
      on_core_assert();
    end
    if (apb) begin
      presetn = 1'b0;
      on_apb_assert();
    end
    #(0.1ns);
    if (core && (sample_ready !== 1'b0 || dump_valid !== 1'b0 || dump_last !== 1'b0)) begin
      error("sample_ready, dump_valid or dump_last stays high once rst_n is asserted");
    end
    if (apb && apb_pready !== 1'b0) begin
      error("apb_pready stays high once presetn is asserted");
    end
  endtask

  task automatic release_at(input real t, input bit core, input bit apb);
    t = safe_time(t);
    wait_until_ns(t);
    if (core) begin
      rst_n = 1'b1;
      history_set(registers);
    end
    if (apb) begin
      presetn = 1'b1;
      apb_release_ns = now_ns();
    end
  endtask

  task automatic pulse_reset(input real t, input bit core, input bit apb);
    real start;
    reset_at(t, core, apb);
    start = now_ns() - 0.1;
    release_at(start + reset_ns, core, apb);
  endtask

  // WAITS

  task automatic wait_taken(input int limit = 400000);
    int count = 0;
    while ((stimulus.size() != 0 || requests.size() != 0) && !head_gated()) begin
      @(posedge clk);
      count++;
      if (count > limit) fatal($sformatf("%0d words were not taken", stimulus.size()));
    end
  endtask

  task automatic wait_dumps(input int limit = 400000);
    int count = 0;
    while (slot_size != 0 || pending_size != 0 || fork_open) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        fatal($sformatf("integration %0d did not finish its dump (%0d of %0d beats)", slot_number[slot_head],
                        slot_count[slot_head], BEATS));
      end
    end
  endtask

  // Sends block-sets until the integration in progress is complete.
  task automatic complete_integration(input int mode);
    wait_taken();
    while (integration_position != 0 || position != 0) begin
      if (position != 0) begin
        fatal("bench: a block-set was left incomplete");
      end
      push_blockset(mode);
      wait_taken();
    end
  endtask

  task automatic quiet(input int mode);
    complete_integration(mode);
    wait_dumps();
  endtask

  task automatic finish_run();
    bit missing;
    if (file_check) begin
      missing = 1'b0;
      for (int index = 0; index < file_index.num(); index++) begin
        if (!file_used[index]) missing = 1'b1;
      end
      if (missing) error($sformatf("only %0d of %0d reference model beats arrived", file_matched, file_index.num()));
    end
    $display("checked %0d integrations, %0d beats, %0d samples blanked", integrations_checked, beats_checked,
             samples_blanked);
    $display("discarded %0d words ahead of sample_first and %0d partial block-sets", words_discarded,
             partials_discarded);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // START-UP

  task automatic start_up();
    logic [31:0] data;
    #(1ns);
    rst_n = 1'b0;
    presetn = 1'b0;
    on_core_assert();
    on_apb_assert();
    #(200ns);
    $asserton(0, dut);
    release_at(now_ns(), 1'b1, 1'b1);
    checking = 1'b1;

    // reset values
    check_register(ADDR_CTRL, 1'b1);
    read_register(ADDR_LANES, data);
    lanes = int'(data);
    if (lanes != 6 && lanes != 8) error($sformatf("LANES reads %0d", lanes));
    check_registers();
    wait_config();
    check_integration_register();
  endtask

  // TEST: WORKLOAD

  task automatic test_workload();
    int first;
    int last;
    real vector_cycles;
    start_up();
    configure('{enable: 1'b1, length: 8'd2, threshold: 8'h40, median_step: 8'h02, mad_step: 8'h01});
    for (int blockset_number = 0; blockset_number < 24; blockset_number++) begin
      push_blockset(MODE_ACTIVE);
    end
    wait_taken();
    wait_dumps();

    first = 4;
    last = 20;
    vector_cycles = real'(word0_cycles[last] - word0_cycles[first]) / real'((last - first) * 48);
    $display("FIGURE vector_cycles %0.3f", vector_cycles);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE load_start_ns %0.1f", word0_times[first]);
    $display("FIGURE load_end_ns %0.1f", word0_times[last]);

    // every block-set of the window at the stated rate, dumps included
    for (int k = first; k < last; k++) begin
      if (word0_cycles[k + 1] - word0_cycles[k] > longint'(48 * 144 / lanes)) begin
        error($sformatf("block-set %0d took %0d cycles with the dump port always ready, over %0d", k,
                        word0_cycles[k + 1] - word0_cycles[k], 48 * 144 / lanes));
      end
    end

    // idle
    write_register(ADDR_CTRL, 32'd0);
    wait_config();
    cycles(20);
    $display("FIGURE idle_start_ns %0.1f", now_ns());
    cycles(4000);
    $display("FIGURE idle_end_ns %0.1f", now_ns());
    if (sample_ready !== 1'b0) error("sample_ready is high with CTRL.enable clear");
    finish_run();
  endtask

  // TEST: RESETS IN MID-TRAFFIC

  localparam config_t TRAFFIC_CONFIG = '{enable: 1'b1, length: 8'd2, threshold: 8'h18, median_step: 8'h30,
                                         mad_step: 8'h30};

  task automatic traffic(input int low, input int high);
    cycles(random_range(low, high));
  endtask

  // rst_n alone: everything in the core goes, the registers stay and are loaded again
  task automatic core_reset_in_traffic();
    traffic(1500, 6000);
    poll_on = 1'b0;
    valid_mode = VALID_ALWAYS;
    while (apb_lock) @(posedge pclk);
    pulse_reset(now_ns() + random_fraction() * 2.0 * half_ns, 1'b1, 1'b0);
    apb_access(OP_READ, ADDR_STATUS, '0, 1'b1);
    if (response_data[1] !== 1'b0) error("STATUS.loaded is still set right after rst_n");
    check_register(ADDR_LENGTH);
    wait_config();
    check_integration_register();
    poll_on = 1'b1;
    valid_mode = VALID_MOSTLY;
    traffic(3000, 6000);
  endtask

  // presetn alone: the registers return to reset values, the core keeps its work and stops at a boundary
  task automatic apb_reset_in_traffic();
    config_t saved;
    real start;

    // a LENGTH equal to its reset value keeps every integration start unambiguous
    gate_word0 = 1'b1;
    wait_taken();
    write_register(ADDR_LENGTH, 32'd16);
    wait_config();
    gate_word0 = 1'b0;
    traffic(2500, 9000);

    // a random cycle with the block-set in progress well started
    while (!(aligned && position >= 8 && position <= 360)) @(posedge clk);
    saved = registers;
    gate_word0 = 1'b1;
    valid_mode = VALID_ALWAYS;
    poll_on = 1'b0;
    while (apb_lock) @(posedge pclk);
    if (chance(50)) begin
      // an access that presetn cuts in its access phase
      fork
        apb_access(OP_READ, ADDR_STATUS);
      join_none
      @(posedge pclk);
      @(posedge pclk);
    end
    reset_at(now_ns() + random_fraction() * 2.0 * half_ns, 1'b0, 1'b1);
    start = now_ns() - 0.1;
    release_at(start + reset_ns, 1'b0, 1'b1);
    check_register(ADDR_THRESHOLD, 1'b1);
    check_registers();
    check_integration_register();
    wait_config();

    // word 0 waits while CTRL.enable is clear, also once the banks have drained
    wait_taken();
    cycles(2 * 48 * 144 / lanes + 200);
    gate_word0 = 1'b0;
    cycles(300);
    if (position != 0) error("words of a new block-set were taken after presetn cleared CTRL.enable");

    saved.length = 8'd2;
    configure(saved);
    poll_on = 1'b1;
    valid_mode = VALID_MOSTLY;
    traffic(2000, 4000);
  endtask

  // both: the core starts from reset values and takes no sample until it is enabled again
  task automatic both_reset_in_traffic();
    traffic(1500, 6000);
    poll_on = 1'b0;
    valid_mode = VALID_ALWAYS;
    while (apb_lock) @(posedge pclk);
    pulse_reset(now_ns() + random_fraction() * 2.0 * half_ns, 1'b1, 1'b1);
    apb_access(OP_WRITE, ADDR_LENGTH, 32'(TRAFFIC_CONFIG.length), 1'b1);
    check_registers();
    cycles(200);
    if (aligned) error("samples were taken after both resets before CTRL.enable was set");
    configure(TRAFFIC_CONFIG);
    check_integration_register();
    poll_on = 1'b1;
    valid_mode = VALID_MOSTLY;
    traffic(3000, 6000);
  endtask

  // A core reset leaves nothing of the work before it, so with sample_valid and dump_ready held high the ports
  // repeat cycle for cycle from the first word 0 after each reset. The second and third resets fall in the second
  // block-set of an integration and late in the first block-set of the next. The word 0 transfers locate them,
  // since a bank is refilled only once the core has read it.
  task automatic repeated_core_resets();
    logic [2:0] previous [$];
    int blocksets;
    int delay;
    int count;
    int length;
    poll_on = 1'b0;
    valid_mode = VALID_ALWAYS;
    ready_mode = READY_ALWAYS;
    stream_mode = MODE_RANDOM;
    stream_on = 1'b1;
    configure(TRAFFIC_CONFIG);
    for (int trial = 0; trial < 3; trial++) begin
      pulse_reset(now_ns() + random_fraction() * 2.0 * half_ns, 1'b1, 1'b0);
      timeline.delete();
      timeline_base = word0_cycles.size();
      timeline_on = 1'b1;

      // word 0 of block-set 2 starts the core on block-set 1, word 0 of block-set 3 on block-set 2
      blocksets = trial == 0 ? 3 : 4;
      delay = trial == 0 ? random_range(200, 1000) : random_range(400, 1000);
      count = 0;
      while (word0_cycles.size() < timeline_base + blocksets) begin
        @(posedge clk);
        count++;
        if (count > 20000) fatal("block-sets stopped after rst_n");
      end
      cycles(delay);
      timeline_on = 1'b0;

      if (trial > 0) begin
        length = previous.size() < timeline.size() ? previous.size() : timeline.size();
        for (int k = 0; k < length; k++) begin
          if (timeline[k] !== previous[k]) begin
            error({$sformatf("%0d cycles after the first word 0 that followed rst_n, ", k),
                   $sformatf("{sample_ready, dump_valid, dump_last} is %b, but %b after the previous rst_n",
                             timeline[k], previous[k])});
            break;
          end
        end
        $display("rst_n %0d: %0d cycles from word 0 compared with the previous rst_n", trial, length);
      end
      previous = timeline;
    end
  endtask

  task automatic test_resets();
    int order [3];
    int swap;
    int other;
    start_up();
    configure(TRAFFIC_CONFIG);
    valid_mode = VALID_MOSTLY;
    ready_mode = READY_MOSTLY;
    stream_mode = MODE_RANDOM;
    stream_on = 1'b1;
    poll_on = 1'b1;
    order = '{0, 1, 2};
    for (int k = 2; k > 0; k--) begin
      other = random_range(0, k);
      swap = order[k];
      order[k] = order[other];
      order[other] = swap;
    end
    for (int k = 0; k < 3; k++) begin
      case (order[k])
        0: core_reset_in_traffic();
        1: apb_reset_in_traffic();
        default: both_reset_in_traffic();
      endcase
    end
    repeated_core_resets();
    stream_on = 1'b0;
    poll_on = 1'b0;
    ready_mode = READY_ALWAYS;
    quiet(MODE_RANDOM);
    check_integration_register();
    finish_run();
  endtask

  // TEST: RESETS DURING A CONFIGURATION TRANSFER

  localparam config_t OLD_CONFIG = '{enable: 1'b1, length: 8'd2, threshold: 8'h10, median_step: 8'hFF,
                                     mad_step: 8'hFF};
  localparam logic [7:0] NEW_THRESHOLD = 8'h30;

  // The write of NEW_THRESHOLD ends at the pclk edge 60 ns after the edge this starts on; the resets are
  // asserted offset ns from that edge.
  task automatic transfer_trial(input bit core, input bit apb, input real offset, input real settled);
    real access_edge;
    real start;
    config_t new_config;
    new_config = OLD_CONFIG;
    new_config.threshold = NEW_THRESHOLD;

    quiet(MODE_SPREAD);

    // presetn alone: the first block-set of the integration goes in before the write
    if (apb && !core) begin
      push_blockset(MODE_SPREAD);
      wait_taken();
    end

    @(posedge pclk);
    access_edge = now_ns() + 60.0;
    fork
      apb_access(OP_WRITE, ADDR_THRESHOLD, 32'(NEW_THRESHOLD));
      begin
        reset_at(access_edge + offset, core, apb);
        start = now_ns() - 0.1;
        if (apb && !core) begin
          // a transfer that surely finished before presetn leaves only the new image
          if (offset > settled) begin
            history_set(new_config);
            history_push(RESET_CONFIG);
          end
          push_blockset(MODE_SPREAD);
        end else begin
          push_blockset(MODE_SPREAD);
          push_blockset(MODE_SPREAD);
        end
      end
    join
    release_at(start + reset_ns, core, apb);

    if (core && !apb) begin
      check_register(ADDR_THRESHOLD, 1'b1);
      wait_taken();
      wait_dumps();
      write_register(ADDR_THRESHOLD, 32'(OLD_CONFIG.threshold));
      wait_config();
    end else if (apb && !core) begin
      check_register(ADDR_THRESHOLD, 1'b1);
      check_registers();
      wait_config();
      wait_taken();
      wait_dumps();

      // the reset values leave CTRL.enable clear, so word 0 must wait while the banks are empty
      push_blockset(MODE_SPREAD, 1'b1, 1);
      cycles(200);
      if (stimulus.size() != 1) error("word 0 was taken after presetn cleared CTRL.enable");
      stimulus.delete();
      configure(OLD_CONFIG);
    end else begin
      apb_access(OP_WRITE, ADDR_LENGTH, 32'(OLD_CONFIG.length), 1'b1);
      check_registers();
      if (aligned) error("samples were taken after both resets before CTRL.enable was set");
      configure(OLD_CONFIG);
      wait_taken();
      wait_dumps();
    end
  endtask

  task automatic test_handshake();
    bit core;
    bit apb;
    real handshake_ns;
    real start;
    real offset;
    real step;
    logic [31:0] status;
    int trials;
    int old_count;
    int new_count;

    core = reset_kind == "core" || reset_kind == "both";
    apb = reset_kind == "apb" || reset_kind == "both";
    start_up();
    configure(OLD_CONFIG);

    // time from the end of the write to STATUS.busy clear
    @(posedge pclk);
    start = now_ns() + 60.0;
    write_register(ADDR_THRESHOLD, 32'(NEW_THRESHOLD));
    read_register(ADDR_STATUS, status);
    if (status[0] !== 1'b1) error("STATUS.busy is clear right after a write");
    while (status[0] == 1'b1 && now_ns() - start < 5000.0) begin
      read_register(ADDR_STATUS, status);
    end
    handshake_ns = now_ns() - start;
    write_register(ADDR_THRESHOLD, 32'(OLD_CONFIG.threshold));
    wait_config();
    $display("configuration transfer takes %0.1f ns to STATUS.busy clear", handshake_ns);

    step = sweep_step_ns > 0.0 ? sweep_step_ns : 2.0 * half_ns;
    trials = 0;
    old_count = 0;
    new_count = 0;
    offset = -20.0;
    while (offset <= handshake_ns + 160.0) begin
      transfer_trial(core, apb, offset + random_fraction() * step, handshake_ns + 40.0);
      if (apb && !core) begin
        if (resolved_config.threshold == NEW_THRESHOLD) new_count++;
        else old_count++;
      end
      trials++;
      offset = offset + step;
    end
    if (apb && !core) begin
      $display("%0d trials: %0d ran with the old configuration, %0d with the new, %0d of them open until the dump",
               trials, old_count, new_count, resolved_total);
    end else begin
      $display("%0d trials", trials);
    end
    quiet(MODE_SPREAD);
    finish_run();
  endtask

  // TEST: DUMP BACKPRESSURE

  task automatic phase(input int length, input int blocksets, input int mode);
    wait_taken();
    write_register(ADDR_LENGTH, 32'(length));
    wait_config();
    for (int k = 0; k < blocksets; k++) begin
      push_blockset(mode);
    end
    wait_taken();
  endtask

  // The dump port stops at each integration's first beat, with every partition still reading its first tile,
  // until the next first block-set has passed the tile that reuses those words, so the clearing writes must wait.
  // The last beat is also held while INTEGRATION is read, which must not count it yet.
  task automatic boundary_stalls();
    int dumped;
    wait_taken();
    ready_mode = READY_ALWAYS;
    write_register(ADDR_LENGTH, 32'd2);
    wait_config();
    boundary_number = slot_size != 0 ? slot_number[slot_head] : -1;
    boundary_stall = 48 * 144 / lanes + 8 * 256 / lanes + 200;   // a block-set and eight tiles
    for (int k = 0; k < 8; k++) begin
      push_blockset(MODE_ACTIVE);
    end
    for (int k = 0; k < 4; k++) begin
      hold_last = 1'b1;
      wait (last_held);
      cycles(40);
      dumped = last_count;
      check_integration_register();
      hold_last = 1'b0;
      last_held = 1'b0;
      while (last_count == dumped) @(posedge clk);
    end
    wait_taken();
    boundary_stall = 0;
  endtask

  task automatic test_backpressure();
    start_up();
    configure('{enable: 1'b1, length: 8'd2, threshold: 8'h20, median_step: 8'h30, mad_step: 8'h40});
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    phase(2, 6, MODE_RANDOM);
    ready_mode = READY_ALTERNATE;
    phase(1, 4, MODE_RANDOM);
    ready_mode = READY_BURSTS;
    phase(3, 6, MODE_ACTIVE);
    ready_mode = READY_RANDOM;
    ready_percent = 20;
    phase(1, 2, MODE_RANDOM);
    quiet(MODE_RANDOM);
    check_integration_register();
    boundary_stalls();
    quiet(MODE_RANDOM);
    check_integration_register();
    finish_run();
  endtask

  // TEST: BURSTY SAMPLES

  task automatic test_bursty();
    start_up();
    configure('{enable: 1'b1, length: 8'd2, threshold: 8'h18, median_step: 8'h40, mad_step: 8'h30});
    valid_mode = VALID_BURSTS;
    phase(2, 6, MODE_RANDOM);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    phase(3, 3, MODE_ACTIVE);
    ready_mode = READY_ALWAYS;
    phase(1, 2, MODE_RANDOM);
    quiet(MODE_RANDOM);
    finish_run();
  endtask

  // TEST: INTEGRATION LENGTHS AND REGISTER ERRORS

  task automatic register_errors();
    logic [31:0] data;
    logic [11:0] unmapped [6];
    logic slverr;
    bit aborted;

    // LENGTH 0 is refused and sets no transfer going
    write_register(ADDR_LENGTH, 32'd0);
    write_register(ADDR_LENGTH, 32'h0000_0100);
    read_register(ADDR_STATUS, data);
    if (data[0] !== 1'b0) error("a refused write to LENGTH set STATUS.busy");
    check_register(ADDR_LENGTH);

    // read-only registers
    write_register(ADDR_LANES, 32'd3);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_INTEGRATION, 32'h0000_1234);
    read_register(ADDR_STATUS, data);
    if (data !== 32'h0000_0002) error($sformatf("STATUS reads %h after refused writes", data));
    check_register(ADDR_LANES);
    check_integration_register();

    // unmapped addresses
    unmapped = '{12'h020, 12'h024, 12'h0FC, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[k]) begin
      read_register(unmapped[k], data);
      write_register(unmapped[k], 32'hFFFF_FFFF);
    end
    check_registers();

    // bits above the fields are dropped; an accepted write sets STATUS.busy at once
    write_register(ADDR_THRESHOLD, 32'hFFFF_FF37);
    read_register(ADDR_STATUS, data);
    if (data[0] !== 1'b1) error("STATUS.busy is clear right after a write");
    write_register(ADDR_CTRL, 32'hFFFF_FFFE);
    write_register(ADDR_MEDIAN_STEP, 32'h1234_5603);
    wait_config();
    check_registers();
  endtask

  // LENGTH is committed while the integration's first block-set is still arriving. The core starts idle and the
  // next block-set follows at once, so its word 0 is taken before the first block-set has been read. The
  // integration keeps the length in force at its own word 0. The length must be 2 or more.
  task automatic length_in_first_blockset(input int length, input int next_length);
    int first;
    quiet(MODE_RANDOM);
    first = word0_cycles.size();
    for (int k = 0; k < length; k++) begin
      push_blockset(MODE_RANDOM);
    end

    // The model lets a write that lands in the first eight words reach the block-set's blanking, so the write
    // waits until they have passed.
    while (word0_cycles.size() == first || position < 8) @(posedge clk);
    write_register(ADDR_LENGTH, 32'(next_length));
    wait_config();
    if (word0_cycles.size() != first + 1 || position == 0) begin
      error("bench: LENGTH was committed after the integration's first block-set had arrived");
    end
    wait_taken();
    if (word0_cycles[first + 1] - word0_cycles[first] > longint'(2 * WORDS)) begin
      error("bench: the second block-set of the integration waited for a bank");
    end
  endtask

  task automatic test_lengths();
    real one_block;
    int first;
    start_up();
    register_errors();
    configure('{enable: 1'b1, length: 8'd1, threshold: 8'h20, median_step: 8'h30, mad_step: 8'h40});

    // one block-set an integration, paced by the dump port
    first = word0_cycles.size();
    for (int k = 0; k < 10; k++) begin
      push_blockset(MODE_ACTIVE);
    end
    wait_taken();
    one_block = real'(word0_cycles[first + 9] - word0_cycles[first + 5]) / 4.0;
    $display("FIGURE length1_blockset_cycles %0.1f", one_block);
    if (one_block < 1727.0 || one_block > 1729.0) begin
      error($sformatf("one-block-set integrations take %0.1f cycles a block-set, not 1728", one_block));
    end
    for (int k = first + 5; k < first + 9; k++) begin
      if (distance(int'(word0_cycles[k + 1] - word0_cycles[k]), 1728) > 17) begin
        error($sformatf("one-block-set integration %0d took %0d cycles, not 1728", k - first,
                        word0_cycles[k + 1] - word0_cycles[k]));
      end
    end

    phase(2, 4, MODE_RANDOM);

    // a change in mid-integration takes effect at the next integration
    phase(4, 2, MODE_RANDOM);
    phase(3, 5, MODE_RANDOM);
    phase(2, 4, MODE_RANDOM);
    phase(3, 1, MODE_RANDOM);
    phase(2, 2, MODE_RANDOM);
    phase(1, 2, MODE_RANDOM);
    quiet(MODE_RANDOM);
    check_integration_register();

    // changes inside a first block-set
    // 9, 6 and 9 differ in bits 3 to 0, and the odd first length puts the two changes in different banks. The
    // last integration is sent in full, so that a second integration that ran too long still ends and is judged.
    write_register(ADDR_LENGTH, 32'd9);
    wait_config();
    length_in_first_blockset(9, 6);
    length_in_first_blockset(6, 9);
    for (int k = 0; k < 9; k++) begin
      push_blockset(MODE_RANDOM);
    end
    quiet(MODE_RANDOM);
    check_integration_register();

    // 255 block-sets at full scale reach every total's width, from the tracker start state
    pulse_reset(now_ns() + random_fraction() * 50.0, 1'b1, 1'b0);
    wait_config();
    configure('{enable: 1'b1, length: 8'd255, threshold: 8'hFF, median_step: 8'hFF, mad_step: 8'h01});
    set_nominal();
    stream_mode = MODE_FULL;
    stream_left = 255;
    stream_on = 1'b1;
    while (stream_left != 0) @(posedge clk);
    stream_on = 1'b0;
    wait_taken(4000000);
    wait_dumps();
    if (cover_full_weight_sum != 3 * 576 || cover_full_count != 3 * 576) begin
      error("bench: the full-scale integration did not reach the weight sum and count limits");
    end
    check_integration_register();
    finish_run();
  endtask

  // TEST: BLOCK-SET ALIGNMENT

  task automatic junk_words();
    push_junk(random_range(1, 60));
  endtask

  task automatic aligned_traffic(input int blocksets);
    int kind;
    for (int k = 0; k < blocksets; k++) begin
      kind = random_range(0, 5);
      case (kind)
        0: push_blockset(MODE_RANDOM, 1'b1, random_range(1, WORDS - 1), 1'b1);        // early
        1: push_blockset(MODE_RANDOM, 1'b0, random_range(1, 5), 1'b1);                // late
        2: push_blockset(MODE_RANDOM, 1'b0);                                           // missing
        3: begin
          repeat (random_range(2, 4)) push_blockset(MODE_RANDOM, 1'b1, 1, 1'b1);        // repeated
        end
        default: ;
      endcase
      if (kind != 2) push_blockset(MODE_RANDOM);
    end
    wait_taken();
  endtask

  // Word 23 goes alone and word 24 five cycles later, in the cycle where the tracker write-back of word 23 holds
  // the ports, so word 24 waits in the skid buffer. After a pause no write-back is due in sample time 1, so with
  // sample_valid high the next 24 words must transfer in 24 cycles.
  task automatic pause_after_write_back();
    longint taken [4];
    int count;
    wait_taken();
    valid_mode = VALID_ALWAYS;
    hold_position = 23;
    push_blockset(MODE_RANDOM);
    while (!(aligned && position == 23)) @(negedge clk);

    repeat (16) offer_plan.push_back(1'b0);
    offer_plan.push_back(1'b1);
    repeat (4) offer_plan.push_back(1'b0);
    offer_plan.push_back(1'b1);
    repeat (24) offer_plan.push_back(1'b0);
    hold_position = -1;

    taken = '{-1, -1, -1, -1};
    count = 0;
    while (position < 49) begin
      @(negedge clk);
      count++;
      if (count > 2000) fatal("the words around a pause in sample time 1 were not taken");
      if (position == 24 && taken[0] < 0) taken[0] = cycle;
      if (position == 25 && taken[1] < 0) taken[1] = cycle;
      if (position == 26 && taken[2] < 0) taken[2] = cycle;
      if (position == 49 && taken[3] < 0) taken[3] = cycle;
    end
    if (taken[1] - taken[0] != 5) error("bench: word 24 was not taken five cycles after word 23");
    if (taken[3] - taken[2] != 23) begin
      error($sformatf("after a pause in sample time 1, words 25 to 48 took %0d cycles, not 24",
                      taken[3] - taken[2] + 1));
    end
    wait_taken();
  endtask

  localparam int RESTART_ALONE = 0;
  localparam int RESTART_TWICE = 1;      // the word after the flagged one is flagged too
  localparam int RESTART_REPLACED = 2;   // the source offers another block-set while the core waits

  // Takes words 0 to at - 1 of a block-set, clears CTRL.enable if asked, and then offers a new block-set at the
  // given rate, whose flagged word 0 restarts the partial one. With enable clear the monitor holds the core to the
  // flagged word and one more until enable is set again, and the new block-set then runs on to its dump. Every
  // discarded word is quiet at sample time 0, so that it steps no tracker.
  task automatic restart_trial(input int at, input int rate, input bit clear_enable, input int kind);
    int first;
    int held;
    int count;
    quiet(MODE_RANDOM);
    valid_mode = VALID_ALWAYS;
    push_blockset(MODE_RANDOM, 1'b1, at, 1'b1);
    wait_taken();
    if (clear_enable) begin
      write_register(ADDR_CTRL, 32'd0);
      wait_config();
    end

    if (kind == RESTART_TWICE) push_blockset(MODE_RANDOM, 1'b1, 1, 1'b1);
    push_blockset(MODE_RANDOM, 1'b1, WORDS, kind == RESTART_REPLACED);
    first = word0_cycles.size();
    held = restarts_held;
    valid_mode = rate;
    count = 0;
    while (word0_cycles.size() == first) begin
      @(negedge clk);
      count++;
      if (count > 2000) fatal("the flagged word that restarts the block-set was not taken");
    end

    if (clear_enable) begin
      if (restarts_held == held) error("bench: the restart did not wait for CTRL.enable");
      cycles(1500);
      if (kind == RESTART_REPLACED) begin
        stimulus.delete();
        push_blockset(MODE_RANDOM);
      end
      cycles(1500);
      write_register(ADDR_CTRL, 32'd1);
      wait_config();
      wait_taken(4 * WORDS);
    end else begin
      // with enable set the restarted block-set goes on at full rate
      count = 0;
      while (position != 0) begin
        @(negedge clk);
        count++;
        if (count > 4 * WORDS) fatal("a block-set restarted with CTRL.enable set stopped");
      end
      // 383 words, and sample_ready may fall once for each of the 24 words of sample time 0
      if (count > WORDS - 1 + 24) error($sformatf("a block-set restarted with CTRL.enable set took %0d cycles", count));
    end
    wait_taken();
    wait_dumps();
  endtask

  task automatic test_alignment();
    start_up();
    junk_words();
    configure('{enable: 1'b1, length: 8'd2, threshold: 8'h18, median_step: 8'h40, mad_step: 8'h40});
    aligned_traffic(8);
    if (words_discarded == 0) error("bench: no word was sent ahead of the first sample_first");

    // the same after a core reset, with words ahead of sample_first again
    quiet(MODE_RANDOM);
    pulse_reset(now_ns() + random_fraction() * 50.0, 1'b1, 1'b0);
    junk_words();
    wait_config();
    aligned_traffic(6);
    quiet(MODE_RANDOM);
    if (partials_discarded == 0) error("bench: no partial block-set was sent");

    pause_after_write_back();

    // restarts by sample_first around a cleared CTRL.enable, one block-set an integration
    quiet(MODE_RANDOM);
    write_register(ADDR_LENGTH, 32'd1);
    wait_config();
    restart_trial(287, VALID_ALWAYS, 1'b1, RESTART_ALONE);
    restart_trial(random_range(1, 23), VALID_MOSTLY, 1'b1, RESTART_ALONE);
    restart_trial(WORDS - 1, VALID_BURSTS, 1'b1, RESTART_ALONE);
    restart_trial(random_range(24, WORDS - 2), VALID_ALWAYS, 1'b1, RESTART_TWICE);
    restart_trial(random_range(1, WORDS - 1), VALID_MOSTLY, 1'b1, RESTART_REPLACED);
    restart_trial(random_range(1, WORDS - 1), VALID_ALWAYS, 1'b0, RESTART_ALONE);
    $display("%0d restarts waited for CTRL.enable", restarts_held);
    quiet(MODE_RANDOM);
    finish_run();
  endtask

  // TEST: BLANKING

  task automatic blank_phase(input config_t image, input int blocksets, input int mode);
    wait_taken();
    configure(image);
    for (int k = 0; k < blocksets; k++) begin
      push_blockset(mode);
    end
    wait_taken();
  endtask

  task automatic fixed_blockset(input config_t image, input int re, input int im);
    fixed_re = re;
    fixed_im = im;
    fixed_weight = 15;
    blank_phase(image, 1, MODE_FIXED);
  endtask

  // Commits new blanking settings and LENGTH, or once clears CTRL.enable, while a block-set is being taken.
  // That block-set keeps the settings of its word 0 and is taken whole, its integration keeps its length, and
  // the next word 0 waits for the commit.
  task automatic changes_in_blockset(input config_t image, input int rounds);
    int target;
    int disable_round;
    disable_round = random_range(1, rounds - 2);
    wait_taken();
    push_blockset(MODE_NOMINAL);
    for (int round = 0; round < rounds; round++) begin
      target = random_range(8, 300);
      while (!(aligned && position >= target)) @(posedge clk);
      gate_word0 = 1'b1;
      push_blockset(MODE_NOMINAL);
      if (round == disable_round) begin
        write_register(ADDR_CTRL, 32'd0);
        wait_config();
        wait_taken();
        cycles(2 * 48 * 144 / lanes + 200);
        gate_word0 = 1'b0;
        cycles(300);
        if (position != 0) error("words of a new block-set were taken after CTRL.enable was cleared");
        write_register(ADDR_CTRL, 32'd1);
      end else begin
        image.threshold = 8'(random_range(8, 96));
        image.median_step = 8'(random_range(1, 64));
        image.mad_step = 8'(random_range(1, 64));
        write_register(ADDR_LENGTH, 32'((int'(registers.length) + random_range(0, 1)) % 3 + 1));
        write_register(ADDR_THRESHOLD, 32'(image.threshold));
        write_register(ADDR_MEDIAN_STEP, 32'(image.median_step));
        write_register(ADDR_MAD_STEP, 32'(image.mad_step));
      end
      wait_config();
      gate_word0 = 1'b0;
    end
    wait_taken();
  endtask

  task automatic test_blanking();
    config_t image;
    start_up();
    set_nominal();
    image = '{enable: 1'b1, length: 8'd2, threshold: 8'h30, median_step: 8'h10, mad_step: 8'h40};

    // trackers settled with large steps, then outliers and zero weights with small ones
    blank_phase(image, 4, MODE_NOMINAL);
    image.median_step = 8'h04;
    image.mad_step = 8'h03;
    outlier_percent = 6;
    zero_percent = 8;
    blank_phase(image, 4, MODE_NOMINAL);
    if (cover_outlier == 0) error("bench: no outlier was blanked");
    changes_in_blockset(image, 9);

    // the largest steps with uniform samples
    image.median_step = 8'hFF;
    image.mad_step = 8'hFF;
    blank_phase(image, 2, MODE_RANDOM);

    // the median saturates at 255 from 254 and the MAD at 0 from 1, with steps of 1.0
    image.threshold = 8'h40;
    fixed_blockset(image, -8, -8);
    fixed_blockset(image, -8, -8);
    image.median_step = 8'h01;
    image.mad_step = 8'h01;
    fixed_blockset(image, 7, 7);
    image.median_step = 8'h02;
    image.mad_step = 8'h02;
    fixed_blockset(image, -8, -8);
    fixed_blockset(image, -8, -8);
    if (cover_median_top == 0 || cover_mad_bottom == 0) error("bench: the tracker limits were not reached");

    // thresholds 0xFF and 0, the first while every MAD is still near 0
    image.median_step = 8'h04;
    image.mad_step = 8'h02;
    image.threshold = 8'hFF;
    blank_phase(image, 2, MODE_RANDOM);
    image.threshold = 8'h00;
    blank_phase(image, 2, MODE_NOMINAL);
    image.threshold = 8'hFF;
    image.median_step = 8'hFF;
    image.mad_step = 8'hFF;
    blank_phase(image, 2, MODE_RANDOM);
    quiet(MODE_RANDOM);
    if (cover_threshold_zero == 0 || cover_threshold_full == 0 || cover_clamp == 0 || cover_large_step == 0 ||
        cover_zero_weight == 0) begin
      error("bench: a blanking case was not reached");
    end
    finish_run();
  endtask

  // TEST: REFERENCE MODEL FILES

  task automatic test_model();
    logic [31:0] settings [4];
    logic [31:0] word_count [1];
    logic [31:0] beat_count [1];
    int handle;
    int unsigned key;
    string folder;
    string names [5];
    folder = "tests/cases/model/";
    names = '{"config.hex", "count.hex", "words.hex", "expected.hex", "expected_count.hex"};
    foreach (settings[k]) settings[k] = 'x;

    foreach (names[k]) begin
      handle = $fopen({folder, names[k]}, "r");
      if (handle == 0) fatal({"cannot open ", folder, names[k]});
      $fclose(handle);
    end
    $readmemh({folder, "config.hex"}, settings);
    $readmemh({folder, "count.hex"}, word_count);
    $readmemh({folder, "expected_count.hex"}, beat_count);
    if ($isunknown(settings[3]) || $isunknown(word_count[0]) || $isunknown(beat_count[0])) begin
      fatal("the reference model files are incomplete");
    end
    if (word_count[0] > FILE_WORDS || beat_count[0] > FILE_BEATS) begin
      fatal("the reference model files are larger than the bench holds");
    end
    $readmemh({folder, "words.hex"}, file_words, 0, int'(word_count[0]) - 1);
    $readmemh({folder, "expected.hex"}, file_beats, 0, int'(beat_count[0]) - 1);
    for (int index = 0; index < int'(beat_count[0]); index++) begin
      key = file_beats[index][127:96];
      if (file_index.exists(key)) begin
        error($sformatf("the reference model lists beat %s twice", tag_text(file_beats[index])));
      end
      file_index[key] = index;
      file_used[index] = 1'b0;
    end
    $display("reference model: %0d words, %0d beats", word_count[0], beat_count[0]);

    start_up();
    configure('{enable: 1'b1, length: settings[0][7:0], threshold: settings[1][7:0],
              median_step: settings[2][7:0], mad_step: settings[3][7:0]});
    file_check = 1'b1;
    for (int index = 0; index < int'(word_count[0]); index++) begin
      stimulus.push_back({1'b0, file_words[index][48], file_words[index][47:0]});
    end
    wait_taken(int'(word_count[0]) * 8 + 100000);
    wait_dumps();
    finish_run();
  endtask

  // RUN

  initial begin
    real watchdog_ns;
    // The design's own assertions wait for the start-up reset (see start_up): registers start from random
    // values, and a reset synchronizer whose output starts low sees no falling edge, so its partition's
    // registers reset only at the first clock edge, where an assertion would judge their random values.
    $assertoff(0, dut);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("kind=%s", reset_kind));
    void'($value$plusargs("step_ns=%f", sweep_step_ns));
    if ($test$plusargs("verbose")) verbose = 1'b1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.51;
    half_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    reset_ns = $ceil((2.0 * 20.0 + 3.0 * 2.0 * half_ns) * 10.0) / 10.0;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 32'd7);
    void'(random32());
    pclk_offset_ns = 3.137 + real'(seed % 11) * 1.571;
    reset_trackers();
    begin
      int pair = 0;
      for (int first = 0; first < 32; first++) begin
        for (int second = 0; second < 32; second++) begin
          if (first / 4 <= second / 4) begin
            pair_first[pair] = first;
            pair_second[pair] = second;
            pair++;
          end
        end
      end
    end
    $display("test %s, seed %0d, clk %0.3f ns, pclk offset %0.3f ns, reset %0.1f ns", test_name, seed,
             2.0 * half_ns, pclk_offset_ns, reset_ns);

    fork
      forever begin
        #(half_ns * 1ns);
        clk = ~clk;
      end
      begin
        #(pclk_offset_ns * 1ns);
        forever begin
          pclk = 1'b1;
          #(10ns);
          pclk = 1'b0;
          #(10ns);
        end
      end
    join_none

    case (test_name)
      "workload": watchdog_ns = 2.0e6;
      "resets": watchdog_ns = 4.0e6;
      "handshake": watchdog_ns = 1.2e7;
      "backpressure": watchdog_ns = 4.0e6;
      "bursty": watchdog_ns = 3.0e6;
      "lengths": watchdog_ns = 8.0e6;
      "alignment": watchdog_ns = 3.0e6;
      "blanking": watchdog_ns = 3.0e6;
      "model": watchdog_ns = 2.0e7;
      default: watchdog_ns = 1.0e6;
    endcase
    watchdog_ns = watchdog_ns * period_ns / 8.51;
    fork
      begin
        #(watchdog_ns * 1ns);
        fatal("watchdog: the run did not finish in time");
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "resets": test_resets();
      "handshake": test_handshake();
      "backpressure": test_backpressure();
      "bursty": test_bursty();
      "lengths": test_lengths();
      "alignment": test_alignment();
      "blanking": test_blanking();
      "model": test_model();
      default: fatal({"unknown test ", test_name});
    endcase
  end

endmodule
