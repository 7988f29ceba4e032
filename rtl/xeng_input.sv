// Sample port registers, skid buffer, word position and bank choice.
module xeng_input (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic [47:0] sample_data,
  input  logic        sample_valid,
  input  logic        sample_first,
  output logic        sample_ready,
  input  logic        enable,
  input  logic        loaded,
  input  logic [7:0]  length,
  input  logic        tracker_ready,
  input  logic [1:0]  bank_full,
  input  logic        accept,          // blanking takes the head word this cycle
  output logic        head_valid,
  output logic [47:0] head_data,
  output logic [3:0]  head_sample,
  output logic [1:0]  head_channel,
  output logic [2:0]  head_word,
  output logic        head_bank,
  output logic [1:0][7:0] bank_length,
  output logic        arrived,         // the port register holds a transferred word
  output logic        busy
);

  // PORT REGISTERS

  logic [47:0] port_data;
  logic        port_valid;
  logic        port_first;
  logic        ready_seen;

  always_ff @(posedge clk) begin
    port_data <= sample_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      port_valid <= sample_valid;
      port_first <= sample_first;
      ready_seen <= sample_ready;
    end
  end

  assign arrived = port_valid & ready_seen;

  // WORD POSITION

  logic       aligned;
  logic       next_bank;
  logic [3:0] position_sample;
  logic [1:0] position_channel;
  logic [2:0] position_word;
  logic       at_start;
  logic       incoming;
  logic [3:0] tag_sample;
  logic [1:0] tag_channel;
  logic [2:0] tag_word;
  logic       tag_bank;

  assign at_start = position_sample == 4'd0 && position_channel == 2'd0 && position_word == 3'd0;

  // Until the first sample_first after reset every word is dropped, and the position stays at word 0.
  assign incoming = arrived & (aligned | port_first);

  assign tag_sample  = port_first ? 4'd0 : position_sample;
  assign tag_channel = port_first ? 2'd0 : position_channel;
  assign tag_word    = port_first ? 3'd0 : position_word;

  // A block-set begun at word 0 takes the next bank, one restarted by sample_first keeps its own.
  assign tag_bank = at_start ? next_bank : ~next_bank;

  logic       aligned_next;
  logic       next_bank_next;
  logic [3:0] position_sample_next;
  logic [1:0] position_channel_next;
  logic [2:0] position_word_next;

  always_comb begin
    aligned_next = aligned | (arrived & port_first);
    next_bank_next = next_bank ^ (incoming & at_start);
    position_sample_next = position_sample;
    position_channel_next = position_channel;
    position_word_next = position_word;
    if (incoming) begin
      position_sample_next = tag_sample;
      position_channel_next = tag_channel;
      position_word_next = tag_word + 3'd1;
      if (tag_word == 3'd7) begin
        position_channel_next = tag_channel + 2'd1;
        if (tag_channel == 2'd2) begin
          position_channel_next = 2'd0;
          position_sample_next = tag_sample + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      next_bank <= 1'b0;
      position_sample <= '0;
      position_channel <= '0;
      position_word <= '0;
    end else begin
      aligned <= aligned_next;
      next_bank <= next_bank_next;
      position_sample <= position_sample_next;
      position_channel <= position_channel_next;
      position_word <= position_word_next;
    end
  end

  // Integration length in force when word 0 of each bank's block-set arrived.
  always_ff @(posedge gated_clk) begin
    if (incoming && tag_sample == 4'd0 && tag_channel == 2'd0 && tag_word == 3'd0) begin
      bank_length[tag_bank] <= length;
    end
  end

  // SKID BUFFER

  localparam int ENTRY_BITS = 58;

  logic [ENTRY_BITS-1:0] entry [2];
  logic [1:0]            count;
  logic                  read_pointer;
  logic                  write_pointer;
  logic [ENTRY_BITS-1:0] incoming_entry;
  logic [ENTRY_BITS-1:0] head_entry;
  logic                  take;
  logic                  push;
  logic                  pop;
  logic [1:0]            count_next;

  assign incoming_entry = {tag_bank, tag_sample, tag_channel, tag_word, port_data};
  assign head_valid = (count != 2'd0) | incoming;
  assign head_entry = (count != 2'd0) ? entry[read_pointer] : incoming_entry;
  assign {head_bank, head_sample, head_channel, head_word, head_data} = head_entry;

  // An incoming word bypasses the buffer when it is empty and blanking takes the word at once.
  assign take = head_valid & accept;
  assign push = incoming & ((count != 2'd0) | ~accept);
  assign pop = take & (count != 2'd0);
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      count <= count_next;
      read_pointer <= read_pointer ^ pop;
      write_pointer <= write_pointer ^ push;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push) begin
      entry[write_pointer] <= incoming_entry;
    end
  end

  assign busy = count != 2'd0;

  // SAMPLE READY

  // A block-set restarted by sample_first is past word 0 before enable can be checked. While enable is 0 it
  // takes the flagged word and the one in flight, then waits until enable is set.
  logic restart;
  logic restart_held;
  logic restart_held_next;

  assign restart = incoming & port_first & ~at_start;
  assign restart_held_next = ~enable & (restart_held | restart);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_held <= 1'b0;
    end else begin
      restart_held <= restart_held_next;
    end
  end

  // sample_ready is registered, so it allows for the word that may still arrive in the port register. The
  // next word may start a block-set when the position is at word 0, or at word 383 with a word in flight.
  logic at_start_next;
  logic at_end_next;
  logic start_possible;
  logic room;
  logic ready_next;

  assign at_start_next = position_sample_next == 4'd0 && position_channel_next == 2'd0 && position_word_next == 3'd0;
  assign at_end_next = position_sample_next == 4'd15 && position_channel_next == 2'd2 && position_word_next == 3'd7;
  assign start_possible = at_start_next | (sample_ready & at_end_next);
  assign room = (count_next == 2'd0) | (count_next == 2'd1 & ~sample_ready);
  assign ready_next = tracker_ready & loaded & room & ~restart_held_next &
                      (~start_possible | (enable & ~bank_full[next_bank_next]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_ready <= 1'b0;
    end else begin
      sample_ready <= ready_next;
    end
  end

endmodule
