// Pre-accumulator ring over one tile's sixteen products, with the hold bank that the accumulator drains.
module xeng_preacc #(
  parameter int LANES = xeng_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lane_valid,
  input  logic [15:0] lane_real   [LANES],
  input  logic [15:0] lane_imag   [LANES],
  input  logic [7:0]  lane_weight [LANES],
  input  logic        lane_start  [LANES],
  input  logic        tile_end,
  input  logic [2:0]  end_lane,
  input  logic [4:0]  tile,
  input  logic        tile_first,
  input  logic        tile_last,
  output logic        drain_valid,
  output logic [8:0]  drain_address,
  output logic        drain_first,
  output logic        drain_last,
  output logic [3:0]  drain_position,
  input  logic [3:0]  partial_position,
  output logic [19:0] partial_real,
  output logic [19:0] partial_imag,
  output logic [11:0] partial_weight,
  output logic [4:0]  partial_count
);

  typedef struct packed {
    logic [19:0] real_part;
    logic [19:0] imag_part;
    logic [11:0] weight;
    logic [4:0]  count;
  } partial_t;

  // Ring position j holds the product that lane j takes next, so lanes add at fixed positions.
  partial_t ring      [16];
  partial_t ring_next [16];
  partial_t sum       [LANES];
  partial_t hold      [16];
  partial_t captured  [16];

  // LANE SUMS

  for (genvar k = 0; k < LANES; k++) begin : g_sum
    partial_t    old;
    logic [19:0] real_sum;
    logic [19:0] imag_sum;
    logic [11:0] weight_sum;
    logic [4:0]  count_sum;

    assign old = lane_start[k] ? '0 : ring[k];
    assign real_sum = old.real_part + {{4{lane_real[k][15]}}, lane_real[k]};
    assign imag_sum = old.imag_part + {{4{lane_imag[k][15]}}, lane_imag[k]};
    assign weight_sum = old.weight + 12'(lane_weight[k]);
    assign count_sum = old.count + 5'(lane_weight[k] != 8'd0);
    assign sum[k] = {real_sum, imag_sum, weight_sum, count_sum};
  end

  // RING

  for (genvar j = 0; j < 16; j++) begin : g_ring
    if (j < 16 - LANES) begin : g_pass
      assign ring_next[j] = ring[j + LANES];
    end else begin : g_add
      assign ring_next[j] = sum[j - 16 + LANES];
    end
  end

  always_ff @(posedge clk) begin
    if (lane_valid) begin
      for (int j = 0; j < 16; j++) begin
        ring[j] <= ring_next[j];
      end
    end
  end

  // HOLD BANK

  // Lanes past the end lane already carry the next tile, so their positions keep the finished sums.
  // When LANES divides 16, a tile always ends on the last lane.
  for (genvar j = 0; j < 16; j++) begin : g_capture
    if (j < LANES && (j == 0 || 16 % LANES == 0)) begin : g_sum
      assign captured[j] = sum[j];
    end else if (j < LANES) begin : g_lane
      assign captured[j] = 3'(j) <= end_lane ? sum[j] : ring[j];
    end else begin : g_rest
      assign captured[j] = ring[j];
    end
  end

  logic [4:0] hold_tile;
  logic       hold_first;
  logic       hold_last;
  logic [3:0] hold_turn;        // position of product 0 in the bank

  always_ff @(posedge clk) begin
    if (tile_end) begin
      for (int j = 0; j < 16; j++) begin
        hold[j] <= captured[j];
      end
      hold_tile <= tile;
      hold_first <= tile_first;
      hold_last <= tile_last;
      hold_turn <= 4'(end_lane) + 4'd1;
    end
  end

  // DRAIN

  logic [3:0] drain_product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid <= 1'b0;
      drain_product <= 4'd0;
    end else begin
      drain_valid <= tile_end || (drain_valid && drain_product != 4'd15);
      if (drain_valid) begin
        drain_product <= drain_product + 4'd1;
      end
    end
  end

  // A tile completes at most every 256 / LANES cycles, and the drain takes 16.
  always @(posedge clk) begin
    if (rst_n && tile_end) begin
      hold_bank_free: assert (!drain_valid);
    end
  end

  assign drain_address = {hold_tile, drain_product};
  assign drain_first = hold_first;
  assign drain_last = hold_last;
  assign drain_position = drain_product + hold_turn;

  // PARTIAL LOOKUP

  partial_t partial;

  assign partial = hold[partial_position];
  assign partial_real = partial.real_part;
  assign partial_imag = partial.imag_part;
  assign partial_weight = partial.weight;
  assign partial_count = partial.count;

endmodule
