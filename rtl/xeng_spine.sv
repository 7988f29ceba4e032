// Spine: picks each partition's row and column groups from the vector and carries the beat to the partitions.
module xeng_spine (
  input  logic             clk,
  input  logic             gated_clk,
  input  logic             rst_n,
  input  logic [191:0]     read_data,
  input  logic             beat_valid,
  input  logic [1:0]       beat_channel,
  input  logic [3:0]       beat_slot,
  input  logic [3:0]       beat_sample,
  input  logic             beat_first,
  input  logic             beat_last,
  output logic [3:0][95:0] spine_data,
  output logic [3:0]       spine_valid,
  output logic [3:0][1:0]  spine_channel,
  output logic [3:0][3:0]  spine_slot,
  output logic [3:0][3:0]  spine_sample,
  output logic [3:0]       spine_first,
  output logic [3:0]       spine_last,
  input  logic [3:0]       spine_hold,
  output logic             hold,
  output logic             busy
);

  // Group a partition's row takes in slot k: tile (p, p + k) up to k = 7 - p, then tile (7 - p, k - 1).
  function automatic int row_group(int p, int k);
    return (k <= 7 - p) ? p : 7 - p;
  endfunction

  function automatic int column_group(int p, int k);
    return (k <= 7 - p) ? p + k : k - 1;
  endfunction

  // BEAT CONTROL

  localparam int CONTROL_BITS = 12;

  logic [CONTROL_BITS-1:0] control [1:4];
  logic [4:1]              valid;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:1], beat_valid};
    end
  end

  always_ff @(posedge gated_clk) begin
    control[1] <= {beat_channel, beat_slot, beat_sample, beat_first, beat_last};
    for (int s = 2; s <= 4; s++) begin
      control[s] <= control[s-1];
    end
  end

  // VECTOR

  // The two lines of a beat's vector leave port B on consecutive cycles and meet here a cycle later.
  logic [191:0] half_latest;
  logic [191:0] half_earlier;
  logic [383:0] vector;

  always_ff @(posedge gated_clk) begin
    half_latest <= read_data;
    half_earlier <= half_latest;
  end

  assign vector = {half_latest, half_earlier};

  // GROUP SELECT

  // The selects are decoded from the slot a stage early, so the select stage is a plain AND-OR.
  logic [3:0]       slot2;
  logic [3:0][7:0]  column_decode;
  logic [3:0]       row_own;
  logic [3:0][7:0]  column_select;
  logic [3:0][95:0] picked;
  logic [3:0][95:0] selected;

  assign slot2 = control[2][9:6];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      column_decode[p] = '0;
      for (int k = 0; k < 9; k++) begin
        column_decode[p][column_group(p, k)] = column_decode[p][column_group(p, k)] | (slot2 == 4'(k));
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < 4; p++) begin
      row_own[p] <= (slot2 <= 4'(7 - p));
    end
    column_select <= column_decode;
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      picked[p][47:0] = row_own[p] ? vector[48*row_group(p, 0) +: 48] : vector[48*row_group(p, 8) +: 48];
      picked[p][95:48] = '0;
      for (int g = 0; g < 8; g++) begin
        picked[p][95:48] = picked[p][95:48] | ({48{column_select[p][g]}} & vector[48*g +: 48]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    selected <= picked;
  end

  // TRANSPORT

  // One register stage per partition on the way out, equal for all four.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_valid <= '0;
    end else begin
      spine_valid <= {4{valid[4]}};
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int p = 0; p < 4; p++) begin
      spine_data[p] <= selected[p];
      {spine_channel[p], spine_slot[p], spine_sample[p], spine_first[p], spine_last[p]} <= control[4];
    end
  end

  assign busy = (valid != 4'd0) | (spine_valid != 4'd0);

  // HOLD RETURN

  // Both return stages run on the ungated clock, so a hold is never missed while the scheduler is idle.
  logic [3:0] hold_returned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_returned <= '0;
      hold <= 1'b0;
    end else begin
      hold_returned <= spine_hold;
      hold <= |hold_returned;
    end
  end

endmodule
