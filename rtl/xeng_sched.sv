// Beat scheduler: reads complete corner-turn banks at the pace of the partitions' operand windows.
module xeng_sched #(
  parameter int LANES = xeng_pkg::LANES
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0][7:0] bank_length,
  input  logic            hold,
  input  logic            complete,
  input  logic            complete_bank,
  output logic [1:0]      bank_full,
  output logic            read_enable,
  output logic [7:0]      read_address,
  output logic            beat_valid,
  output logic [1:0]      beat_channel,
  output logic [3:0]      beat_slot,
  output logic [3:0]      beat_sample,
  output logic            beat_first,
  output logic            beat_last,
  output logic            busy
);

  if (LANES != 6 && LANES != 8) begin : g_lanes_check
    $error("LANES must be 6 or 8");
  end

  // PACING

  // Model of the partitions' operand window: 16 products a beat in, LANES a cycle out while LANES remain.
  logic [4:0] window;
  logic [4:0] remain;
  logic       read_bank;
  logic       issue;

  assign remain = (window >= 5'(LANES)) ? window - 5'(LANES) : window;
  assign issue = bank_full[read_bank] & ~hold & (remain < 5'(LANES));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      window <= remain + (issue ? 5'd16 : 5'd0);
    end
  end

  // BEAT ORDER

  logic [1:0] channel;
  logic [3:0] slot;
  logic [3:0] sample;
  logic       bank_start;
  logic       bank_end;

  assign bank_start = channel == 2'd0 && slot == 4'd0 && sample == 4'd0;
  assign bank_end = channel == 2'd2 && slot == 4'd8 && sample == 4'd15;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel <= '0;
      slot <= '0;
      sample <= '0;
      read_bank <= 1'b0;
    end else if (issue) begin
      sample <= sample + 4'd1;
      if (sample == 4'd15) begin
        slot <= slot + 4'd1;
        if (slot == 4'd8) begin
          slot <= '0;
          channel <= channel + 2'd1;
          if (channel == 2'd2) begin
            channel <= '0;
            read_bank <= ~read_bank;
          end
        end
      end
    end
  end

  // BANKS

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_full <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (complete && complete_bank == 1'(b)) begin
          bank_full[b] <= 1'b1;
        end else if (issue && bank_end && read_bank == 1'(b)) begin
          bank_full[b] <= 1'b0;
        end
      end
    end
  end

  // INTEGRATION

  // Each bank brings the length in force when its word 0 arrived. An integration's first block-set fixes
  // the length, and the end is found by a compare that a shorter new length cannot skip.
  logic [7:0] block;
  logic [7:0] length_held;
  logic       last_held;
  logic       first;
  logic [7:0] limit;
  logic       ends;
  logic       last;

  assign first = block == 8'd0;
  assign limit = first ? bank_length[read_bank] : length_held;
  assign ends = 9'(block) + 9'd1 >= 9'(limit);
  assign last = bank_start ? ends : last_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block <= '0;
      length_held <= '0;
      last_held <= 1'b0;
    end else if (issue) begin
      if (bank_start) begin
        last_held <= ends;
      end
      if (bank_start && first) begin
        length_held <= limit;
      end
      if (bank_end) begin
        block <= last ? 8'd0 : block + 8'd1;
      end
    end
  end

  // ISSUE REGISTERS

  // Each beat reads its vector's two lines on consecutive cycles, which the pacing always leaves free.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      beat_valid <= issue;
      read_enable <= issue | (read_enable & ~read_address[0]);
    end
  end

  always_ff @(posedge clk) begin
    beat_channel <= channel;
    beat_slot <= slot;
    beat_sample <= sample;
    beat_first <= first;
    beat_last <= last;
    read_address <= issue ? {read_bank, channel, sample, 1'b0} : {read_address[7:1], 1'b1};
  end

  assign busy = (bank_full != 2'd0) | beat_valid;

endmodule
