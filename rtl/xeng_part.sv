// Correlator partition: nine tiles of one spine beat stream, accumulated and dumped.
module xeng_part #(
  parameter int LANES = xeng_pkg::LANES
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [95:0]  spine_data,
  input  logic         spine_valid,
  input  logic [1:0]   spine_channel,
  input  logic [3:0]   spine_slot,
  input  logic [3:0]   spine_sample,
  input  logic         spine_first,
  input  logic         spine_last,
  output logic         spine_hold,
  output logic [127:0] dump_data,
  output logic         dump_valid,
  input  logic         dump_ready,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  if (LANES != 6 && LANES != 8) begin : g_lanes_check
    $fatal(1, "xeng_part: LANES must be 6 or 8");
  end

  // CLOCK AND RESET

  logic reset_n;
  logic enable;
  logic gated_clk;

  xeng_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (reset_n)
  );

  xeng_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_mode),
    .gated_clk   (gated_clk)
  );

  // Scan chains are stitched after synthesis.
  assign scan_out = 4'd0;

  // SPINE INPUT

  logic        beat_valid;
  logic [95:0] beat_data;
  logic [1:0]  beat_channel;
  logic [3:0]  beat_slot;
  logic [3:0]  beat_sample;
  logic        beat_first;
  logic        beat_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= spine_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= spine_data;
    beat_channel <= spine_channel;
    beat_slot <= spine_slot;
    beat_sample <= spine_sample;
    beat_first <= spine_first;
    beat_last <= spine_last;
  end

  // WINDOW

  logic                   window_busy;
  logic [5:0]             beat_tile;
  logic                   issue;
  logic [LANES-1:0][11:0] row;
  logic [LANES-1:0][11:0] column;
  logic [LANES-1:0]       start;
  logic                   tile_end;
  logic [2:0]             end_lane;
  logic [4:0]             tile;
  logic                   tile_first;
  logic                   tile_last;

  xeng_window #(.LANES(LANES)) u_window (
    .clk          (gated_clk),
    .rst_n        (reset_n),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_channel (beat_channel),
    .beat_slot    (beat_slot),
    .beat_sample  (beat_sample),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_tile    (beat_tile),
    .busy         (window_busy),
    .issue        (issue),
    .row          (row),
    .column       (column),
    .start        (start),
    .tile_end     (tile_end),
    .end_lane     (end_lane),
    .tile         (tile),
    .tile_first   (tile_first),
    .tile_last    (tile_last)
  );

  // LANES

  logic [15:0] weighted_real  [LANES];
  logic [15:0] weighted_imag  [LANES];
  logic [7:0]  weight         [LANES];
  logic        weighted_start [LANES];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    xeng_lane u_lane (
      .clk              (gated_clk),
      .row              (row[k]),
      .column           (column[k]),
      .start            (start[k]),
      .weighted_real    (weighted_real[k]),
      .weighted_imag    (weighted_imag[k]),
      .weight           (weight[k]),
      .weighted_start   (weighted_start[k])
    );
  end

  // LANE CONTROL

  logic [2:0] lane_valid;
  logic [2:0] lane_end;
  logic [2:0] lane_end_lane [3];
  logic [4:0] lane_tile     [3];
  logic [2:0] lane_first;
  logic [2:0] lane_last;

  always_ff @(posedge gated_clk or negedge reset_n) begin
    if (!reset_n) begin
      lane_valid <= 3'd0;
      lane_end <= 3'd0;
    end else begin
      lane_valid <= {lane_valid[1:0], issue};
      lane_end <= {lane_end[1:0], tile_end};
    end
  end

  always_ff @(posedge gated_clk) begin
    lane_end_lane[0] <= end_lane;
    lane_end_lane[1] <= lane_end_lane[0];
    lane_end_lane[2] <= lane_end_lane[1];
    lane_tile[0] <= tile;
    lane_tile[1] <= lane_tile[0];
    lane_tile[2] <= lane_tile[1];
    lane_first <= {lane_first[1:0], tile_first};
    lane_last <= {lane_last[1:0], tile_last};
  end

  // PRE-ACCUMULATOR

  logic        drain_valid;
  logic [8:0]  drain_address;
  logic        drain_first;
  logic        drain_last;
  logic [3:0]  drain_position;
  logic [3:0]  partial_position;
  logic [19:0] partial_real;
  logic [19:0] partial_imag;
  logic [11:0] partial_weight;
  logic [4:0]  partial_count;

  xeng_preacc #(.LANES(LANES)) u_preacc (
    .clk              (gated_clk),
    .rst_n            (reset_n),
    .lane_valid       (lane_valid[2]),
    .lane_real        (weighted_real),
    .lane_imag        (weighted_imag),
    .lane_weight      (weight),
    .lane_start       (weighted_start),
    .tile_end         (lane_end[2]),
    .end_lane         (lane_end_lane[2]),
    .tile             (lane_tile[2]),
    .tile_first       (lane_first[2]),
    .tile_last        (lane_last[2]),
    .drain_valid      (drain_valid),
    .drain_address    (drain_address),
    .drain_first      (drain_first),
    .drain_last       (drain_last),
    .drain_position   (drain_position),
    .partial_position (partial_position),
    .partial_real     (partial_real),
    .partial_imag     (partial_imag),
    .partial_weight   (partial_weight),
    .partial_count    (partial_count)
  );

  // ACCUMULATOR

  logic        dump_read;
  logic [8:0]  dump_address;
  logic        port_busy;
  logic [95:0] read_data;
  logic        total_written;
  logic        accumulator_busy;

  xeng_acc u_acc (
    .clk              (gated_clk),
    .rst_n            (reset_n),
    .drain_valid      (drain_valid),
    .drain_address    (drain_address),
    .drain_first      (drain_first),
    .drain_last       (drain_last),
    .drain_position   (drain_position),
    .partial_position (partial_position),
    .partial_real     (partial_real),
    .partial_imag     (partial_imag),
    .partial_weight   (partial_weight),
    .partial_count    (partial_count),
    .dump_read        (dump_read),
    .dump_address     (dump_address),
    .port_busy        (port_busy),
    .read_data        (read_data),
    .total_written    (total_written),
    .busy             (accumulator_busy)
  );

  // DUMP

  logic         credit;
  logic [5:0]   read_tile;
  logic         dump_pending;
  logic         queue_busy;
  logic [105:0] queue_data;

  xeng_dump_reader u_dump_reader (
    .clk           (gated_clk),
    .rst_n         (reset_n),
    .total_written (total_written),
    .port_busy     (port_busy),
    .credit        (credit),
    .read          (dump_read),
    .read_address  (dump_address),
    .read_tile     (read_tile),
    .pending       (dump_pending)
  );

  xeng_dump_queue u_dump_queue (
    .clk        (gated_clk),
    .rst_n      (reset_n),
    .read       (dump_read),
    .read_data  (read_data),
    .credit     (credit),
    .busy       (queue_busy),
    .dump_valid (dump_valid),
    .dump_data  (queue_data),
    .dump_ready (dump_ready)
  );

  assign dump_data = {22'd0, queue_data};

  // HOLD

  xeng_hold u_hold (
    .clk        (gated_clk),
    .rst_n      (reset_n),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_tile  (beat_tile),
    .read_tile  (read_tile),
    .spine_hold (spine_hold)
  );

  // CLOCK ENABLE

  // The clock also runs in reset, so that a simulation starting with the reset already low still clears every flop.
  assign enable = !reset_n || beat_valid || window_busy || lane_valid != 3'd0 || drain_valid || accumulator_busy || dump_pending || queue_busy;

endmodule
