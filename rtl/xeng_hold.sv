// Spine hold: stops the scheduler before a clearing write could reach a total not yet dumped.
module xeng_hold (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       beat_valid,
  input  logic       beat_first,
  input  logic [5:0] beat_tile,
  input  logic [5:0] read_tile,
  output logic       spine_hold
);

  logic       front_first;
  logic [5:0] front_tile;
  logic [5:0] lead;

  // A first block-set's tile t overwrites tile t - 32, which the reader must have passed.
  assign lead = front_tile + 6'd1 - read_tile;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_first <= 1'b0;
      spine_hold <= 1'b0;
    end else begin
      if (beat_valid) begin
        front_first <= beat_first;
      end
      spine_hold <= front_first && lead >= 6'd33;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      front_tile <= beat_tile;
    end
  end

endmodule
