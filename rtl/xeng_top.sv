// X-engine top level: input, blanking, corner turn, scheduler, spine, four partitions, dump merge and APB.
module xeng_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [47:0]  sample_data,
  input  logic         sample_valid,
  input  logic         sample_first,
  output logic         sample_ready,
  output logic [127:0] dump_data,
  output logic         dump_valid,
  output logic         dump_last,
  input  logic         dump_ready,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // RESETS

  logic core_rst_n;
  logic apb_rst_n;

  xeng_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  xeng_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .rst_out_n (apb_rst_n)
  );

  // CLOCK GATES

  logic blank_clk;
  logic pack_clk;
  logic sched_clk;
  logic dump_clk;
  logic blank_enable;
  logic pack_enable;
  logic sched_enable;
  logic dump_enable;

  xeng_clock_gate u_blank_gate (
    .clk         (clk),
    .enable      (blank_enable),
    .test_enable (scan_mode),
    .gated_clk   (blank_clk)
  );

  xeng_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (pack_enable),
    .test_enable (scan_mode),
    .gated_clk   (pack_clk)
  );

  xeng_clock_gate u_sched_gate (
    .clk         (clk),
    .enable      (sched_enable),
    .test_enable (scan_mode),
    .gated_clk   (sched_clk)
  );

  xeng_clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (dump_enable),
    .test_enable (scan_mode),
    .gated_clk   (dump_clk)
  );

  // CONFIGURATION

  logic       request;
  logic       acknowledge;
  logic       loaded;
  logic       held_enable;
  logic [7:0] held_length;
  logic [7:0] held_threshold;
  logic [7:0] held_median_step;
  logic [7:0] held_mad_step;
  logic       enable;
  logic [7:0] length;
  logic [7:0] threshold;
  logic [7:0] median_step;
  logic [7:0] mad_step;
  logic [15:0] integration_gray;

  xeng_apb u_apb (
    .pclk             (pclk),
    .rst_n            (apb_rst_n),
    .paddr            (apb_paddr),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .pwdata           (apb_pwdata),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .request          (request),
    .held_enable      (held_enable),
    .held_length      (held_length),
    .held_threshold   (held_threshold),
    .held_median_step (held_median_step),
    .held_mad_step    (held_mad_step),
    .acknowledge      (acknowledge),
    .loaded           (loaded),
    .integration_gray (integration_gray)
  );

  xeng_config u_config (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .presetn          (presetn),
    .request          (request),
    .held_enable      (held_enable),
    .held_length      (held_length),
    .held_threshold   (held_threshold),
    .held_median_step (held_median_step),
    .held_mad_step    (held_mad_step),
    .acknowledge      (acknowledge),
    .loaded           (loaded),
    .enable           (enable),
    .length           (length),
    .threshold        (threshold),
    .median_step      (median_step),
    .mad_step         (mad_step)
  );

  // INPUT AND BLANKING

  logic            accept;
  logic            tracker_ready;
  logic [1:0]      bank_full;
  logic [1:0][7:0] bank_length;
  logic            head_valid;
  logic [47:0]     head_data;
  logic [3:0]      head_sample;
  logic [1:0]      head_channel;
  logic [2:0]      head_word;
  logic            head_bank;
  logic            arrived;
  logic            input_busy;
  logic            blanked_valid;
  logic [47:0]     blanked_data;
  logic [3:0]      blanked_sample;
  logic [1:0]      blanked_channel;
  logic [2:0]      blanked_word;
  logic            blanked_bank;
  logic            blank_busy;

  xeng_input u_input (
    .clk           (clk),
    .gated_clk     (blank_clk),
    .rst_n         (core_rst_n),
    .sample_data   (sample_data),
    .sample_valid  (sample_valid),
    .sample_first  (sample_first),
    .sample_ready  (sample_ready),
    .enable        (enable),
    .loaded        (loaded),
    .length        (length),
    .tracker_ready (tracker_ready),
    .bank_full     (bank_full),
    .accept        (accept),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_sample   (head_sample),
    .head_channel  (head_channel),
    .head_word     (head_word),
    .head_bank     (head_bank),
    .bank_length   (bank_length),
    .arrived       (arrived),
    .busy          (input_busy)
  );

  xeng_blank u_blank (
    .clk           (blank_clk),
    .rst_n         (core_rst_n),
    .threshold     (threshold),
    .median_step   (median_step),
    .mad_step      (mad_step),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_sample   (head_sample),
    .head_channel  (head_channel),
    .head_word     (head_word),
    .head_bank     (head_bank),
    .accept        (accept),
    .tracker_ready (tracker_ready),
    .out_valid     (blanked_valid),
    .out_data      (blanked_data),
    .out_sample    (blanked_sample),
    .out_channel   (blanked_channel),
    .out_word      (blanked_word),
    .out_bank      (blanked_bank),
    .busy          (blank_busy)
  );

  assign blank_enable = arrived | input_busy | blank_busy;

  // PACKER AND CORNER TURN

  logic [3:0]   write_quarter;
  logic [7:0]   write_address;
  logic [47:0]  write_data;
  logic         complete;
  logic         complete_bank;
  logic         pack_busy;
  logic         read_enable;
  logic [7:0]   read_address;
  logic [191:0] read_data;

  xeng_pack u_pack (
    .clk           (pack_clk),
    .rst_n         (core_rst_n),
    .in_valid      (blanked_valid),
    .in_data       (blanked_data),
    .in_sample     (blanked_sample),
    .in_channel    (blanked_channel),
    .in_word       (blanked_word),
    .in_bank       (blanked_bank),
    .write_quarter (write_quarter),
    .write_address (write_address),
    .write_data    (write_data),
    .complete      (complete),
    .complete_bank (complete_bank),
    .busy          (pack_busy)
  );

  xeng_corner_turn u_corner_turn (
    .clk           (pack_clk),
    .write_quarter (write_quarter),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  assign pack_enable = blanked_valid | pack_busy | read_enable;

  // SCHEDULER AND SPINE

  logic             hold;
  logic             beat_valid;
  logic [1:0]       beat_channel;
  logic [3:0]       beat_slot;
  logic [3:0]       beat_sample;
  logic             beat_first;
  logic             beat_last;
  logic             sched_busy;
  logic             spine_busy;
  logic [3:0][95:0] spine_data;
  logic [3:0]       spine_valid;
  logic [3:0][1:0]  spine_channel;
  logic [3:0][3:0]  spine_slot;
  logic [3:0][3:0]  spine_sample;
  logic [3:0]       spine_first;
  logic [3:0]       spine_last;
  logic [3:0]       spine_hold;

  xeng_sched u_sched (
    .clk           (sched_clk),
    .rst_n         (core_rst_n),
    .bank_length   (bank_length),
    .hold          (hold),
    .complete      (complete),
    .complete_bank (complete_bank),
    .bank_full     (bank_full),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .beat_valid    (beat_valid),
    .beat_channel  (beat_channel),
    .beat_slot     (beat_slot),
    .beat_sample   (beat_sample),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .busy          (sched_busy)
  );

  xeng_spine u_spine (
    .clk           (clk),
    .gated_clk     (sched_clk),
    .rst_n         (core_rst_n),
    .read_data     (read_data),
    .beat_valid    (beat_valid),
    .beat_channel  (beat_channel),
    .beat_slot     (beat_slot),
    .beat_sample   (beat_sample),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .spine_data    (spine_data),
    .spine_valid   (spine_valid),
    .spine_channel (spine_channel),
    .spine_slot    (spine_slot),
    .spine_sample  (spine_sample),
    .spine_first   (spine_first),
    .spine_last    (spine_last),
    .spine_hold    (spine_hold),
    .hold          (hold),
    .busy          (spine_busy)
  );

  assign sched_enable = complete | sched_busy | spine_busy;

  // PARTITIONS

  logic [3:0][127:0] part_dump_data;
  logic [3:0]        part_dump_valid;
  logic [3:0]        part_dump_ready;

  xeng_part u_part0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .spine_data    (spine_data[0]),
    .spine_valid   (spine_valid[0]),
    .spine_channel (spine_channel[0]),
    .spine_slot    (spine_slot[0]),
    .spine_sample  (spine_sample[0]),
    .spine_first   (spine_first[0]),
    .spine_last    (spine_last[0]),
    .spine_hold    (spine_hold[0]),
    .dump_data     (part_dump_data[0]),
    .dump_valid    (part_dump_valid[0]),
    .dump_ready    (part_dump_ready[0]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  xeng_part u_part1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .spine_data    (spine_data[1]),
    .spine_valid   (spine_valid[1]),
    .spine_channel (spine_channel[1]),
    .spine_slot    (spine_slot[1]),
    .spine_sample  (spine_sample[1]),
    .spine_first   (spine_first[1]),
    .spine_last    (spine_last[1]),
    .spine_hold    (spine_hold[1]),
    .dump_data     (part_dump_data[1]),
    .dump_valid    (part_dump_valid[1]),
    .dump_ready    (part_dump_ready[1]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  xeng_part u_part2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .spine_data    (spine_data[2]),
    .spine_valid   (spine_valid[2]),
    .spine_channel (spine_channel[2]),
    .spine_slot    (spine_slot[2]),
    .spine_sample  (spine_sample[2]),
    .spine_first   (spine_first[2]),
    .spine_last    (spine_last[2]),
    .spine_hold    (spine_hold[2]),
    .dump_data     (part_dump_data[2]),
    .dump_valid    (part_dump_valid[2]),
    .dump_ready    (part_dump_ready[2]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  xeng_part u_part3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .spine_data    (spine_data[3]),
    .spine_valid   (spine_valid[3]),
    .spine_channel (spine_channel[3]),
    .spine_slot    (spine_slot[3]),
    .spine_sample  (spine_sample[3]),
    .spine_first   (spine_first[3]),
    .spine_last    (spine_last[3]),
    .spine_hold    (spine_hold[3]),
    .dump_data     (part_dump_data[3]),
    .dump_valid    (part_dump_valid[3]),
    .dump_ready    (part_dump_ready[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16])
  );

  // DUMP MERGE

  logic dump_busy;

  xeng_dump u_dump (
    .clk              (dump_clk),
    .rst_n            (core_rst_n),
    .part_data        (part_dump_data),
    .part_valid       (part_dump_valid),
    .part_ready       (part_dump_ready),
    .dump_data        (dump_data),
    .dump_valid       (dump_valid),
    .dump_last        (dump_last),
    .dump_ready       (dump_ready),
    .integration_gray (integration_gray),
    .busy             (dump_busy)
  );

  assign dump_enable = dump_busy;

  // TOP SCAN CHAINS

  // The flow stitches the top's own chains between these pins.
  assign scan_out[3:0] = '0;

endmodule
