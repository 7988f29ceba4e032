// Operand window of two beats that hands the lanes LANES consecutive products a cycle.
module xeng_window #(
  parameter int LANES = xeng_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   beat_valid,
  input  logic [95:0]            beat_data,
  input  logic [1:0]             beat_channel,
  input  logic [3:0]             beat_slot,
  input  logic [3:0]             beat_sample,
  input  logic                   beat_first,
  input  logic                   beat_last,
  output logic [5:0]             beat_tile,     // tile number of the incoming beat, modulo 64
  output logic                   busy,
  output logic                   issue,
  output logic [LANES-1:0][11:0] row,
  output logic [LANES-1:0][11:0] column,
  output logic [LANES-1:0]       start,
  output logic                   tile_end,
  output logic [2:0]             end_lane,
  output logic [4:0]             tile,
  output logic                   tile_first,
  output logic                   tile_last
);

  localparam logic [3:0] LAST_FULL_OFFSET = 4'(16 - LANES);

  // TILE NUMBERING

  logic [5:0] base;
  logic       integration_start;
  logic [5:0] base_now;

  assign integration_start = beat_first && beat_channel == 2'd0 && beat_slot == 4'd0 && beat_sample == 4'd0;
  assign base_now = integration_start ? base + 6'd27 : base;
  assign beat_tile = base_now + 6'(beat_channel) * 6'd9 + 6'(beat_slot);

  // The base starts at -27, so that the first integration lands on tile 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= 6'd37;
    end else if (beat_valid) begin
      base <= base_now;
    end
  end

  // SLOTS

  logic [95:0] slot_data  [2];
  logic [4:0]  slot_tile  [2];
  logic        slot_first [2];
  logic        slot_last  [2];
  logic        slot_start [2];
  logic        slot_end   [2];
  logic [1:0]  beats;
  logic        head;
  logic [3:0]  offset;
  logic        head_done;
  logic [1:0]  remaining;
  logic        head_next;
  logic        target;

  assign issue = beats == 2'd2 || (beats == 2'd1 && offset <= LAST_FULL_OFFSET);
  assign head_done = issue && offset >= LAST_FULL_OFFSET;
  assign remaining = beats - 2'(head_done);
  assign head_next = head ^ head_done;
  assign target = head_next ^ (remaining != 2'd0);
  assign busy = beats != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats <= 2'd0;
      head <= 1'b0;
      offset <= 4'd0;
    end else begin
      beats <= remaining + 2'(beat_valid);
      head <= head_next;
      if (issue) begin
        offset <= offset + 4'(LANES);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      slot_data[target] <= beat_data;
      slot_tile[target] <= beat_tile[4:0];
      slot_first[target] <= beat_first;
      slot_last[target] <= beat_last;
      slot_start[target] <= beat_sample == 4'd0;
      slot_end[target] <= beat_sample == 4'd15;
    end
  end

  // The scheduler's pacing leaves room for every beat.
  always @(posedge clk) begin
    if (rst_n && beat_valid) begin
      window_overflow: assert (remaining != 2'd2);
    end
  end

  // LANE OPERANDS

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [4:0]  position;
    logic        side;
    logic [95:0] data;

    assign position = 5'(offset) + 5'(k);
    assign side = head ^ position[4];
    assign data = slot_data[side];
    assign row[k] = data[12 * position[3:2] +: 12];
    assign column[k] = data[48 + 12 * position[1:0] +: 12];
    assign start[k] = slot_start[side];
  end

  // TILE COMPLETION

  assign tile_end = head_done && slot_end[head];
  assign end_lane = ~offset[2:0];
  assign tile = slot_tile[head];
  assign tile_first = slot_first[head];
  assign tile_last = slot_last[head];

endmodule
