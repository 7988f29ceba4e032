// Dump merge: takes the partitions' totals in turn, names their input pairs and drives the dump port.
module xeng_dump (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0][127:0] part_data,
  input  logic [3:0]       part_valid,
  output logic [3:0]       part_ready,
  output logic [127:0]     dump_data,
  output logic             dump_valid,
  output logic             dump_last,
  input  logic             dump_ready,
  output logic [15:0]      integration_gray,
  output logic             busy
);

  // INCOMING BEAT

  logic         taken;
  logic [127:0] beat;
  logic [1:0]   source;
  logic [1:0]   channel;
  logic [3:0]   slot;
  logic [3:0]   product;
  logic         final_tag;

  assign taken = (part_ready & part_valid) != 4'd0;

  always_comb begin
    beat = '0;
    for (int p = 0; p < 4; p++) begin
      beat = beat | ({128{part_ready[p]}} & part_data[p]);
    end
  end

  assign source = {part_ready[3] | part_ready[2], part_ready[3] | part_ready[1]};
  assign {channel, slot, product} = beat[105:96];
  assign final_tag = channel == 2'd2 && slot == 4'd8 && product == 4'd15;

  // INPUT PAIR

  // Slot k of partition p is tile (p, p + k) up to k = 7 - p, then tile (7 - p, k - 1).
  logic [3:0] slot_sum;
  logic       own_row;
  logic [2:0] row_group;
  logic [2:0] column_group;
  logic [4:0] row_input;
  logic [4:0] column_input;

  assign slot_sum = slot + 4'(source);
  assign own_row = slot_sum <= 4'd7;
  assign row_group = own_row ? {1'b0, source} : {1'b1, ~source};
  assign column_group = own_row ? slot_sum[2:0] : slot[2:0] - 3'd1;
  assign row_input = {row_group, product[3:2]};
  assign column_input = {column_group, product[1:0]};

  // INTEGRATION BOUNDARY

  // A partition that has sent its last total waits until the other three have sent theirs.
  logic [3:0]  done;
  logic [3:0]  done_next;
  logic        integration_end;
  logic [15:0] integration;
  logic [127:0] incoming;

  assign integration_end = taken && final_tag && (done | part_ready) == 4'hF;

  always_comb begin
    done_next = done;
    if (integration_end) begin
      done_next = '0;
    end else if (taken && final_tag) begin
      done_next = done | part_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= '0;
      integration <= '0;
    end else begin
      done <= done_next;
      integration <= integration + 16'(integration_end);
    end
  end

  assign incoming = {integration, 4'd0, channel, row_input, column_input, beat[95:0]};

  // ROUND ROBIN

  // A partition is granted only while the output register and the skid buffer can hold every beat in flight.
  logic [1:0] turn;
  logic [1:0] skid_count;
  logic       room;
  logic [3:0] eligible;
  logic       found;
  logic [1:0] choice;

  assign room = 3'(dump_valid) + 3'(skid_count) + 3'(part_ready != 4'd0) <= 3'd2;
  assign eligible = part_valid & ~done_next;

  always_comb begin
    found = 1'b0;
    choice = turn;
    for (int offset = 0; offset < 4; offset++) begin
      if (!found && eligible[2'(turn + 2'(offset))]) begin
        found = 1'b1;
        choice = 2'(turn + 2'(offset));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_ready <= '0;
      turn <= '0;
    end else begin
      part_ready <= {4{room & found}} & (4'b0001 << choice);
      if (room && found) begin
        turn <= choice + 2'd1;
      end
    end
  end

  // OUTPUT AND SKID BUFFER

  // dump_ready reaches only the output register's load enable and the buffer pointers, since a beat must
  // leave in the cycle where it transfers. The buffer entry at the write pointer is loaded in every granted
  // cycle, and kept only when a beat arrived and the output register did not take it.
  logic         advance;
  logic         shift;
  logic         into_skid;
  logic [127:0] skid_data [2];
  logic [1:0]   skid_last;
  logic         read_pointer;
  logic         write_pointer;

  assign advance = ~dump_valid | dump_ready;
  assign shift = advance & (skid_count != 2'd0);
  assign into_skid = taken & ~(advance & (skid_count == 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
      dump_last <= 1'b0;
      skid_count <= '0;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      if (advance) begin
        dump_valid <= (skid_count != 2'd0) | taken;
        dump_last <= (skid_count != 2'd0) ? skid_last[read_pointer] : integration_end;
      end
      skid_count <= skid_count + 2'(into_skid) - 2'(shift);
      read_pointer <= read_pointer ^ shift;
      write_pointer <= write_pointer ^ into_skid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      dump_data <= (skid_count != 2'd0) ? skid_data[read_pointer] : incoming;
    end
    if (part_ready != 4'd0) begin
      skid_data[write_pointer] <= incoming;
      skid_last[write_pointer] <= integration_end;
    end
  end

  // INTEGRATIONS SENT

  // The Gray code changes one bit per integration and crosses to pclk bit by bit. The clear by rst_n changes
  // several bits at once, so the pclk side reads 0 while it sees loaded low, which the same reset clears.
  logic [15:0] sent;

  assign sent = dump_data[127:112] + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integration_gray <= '0;
    end else if (dump_valid && dump_ready && dump_last) begin
      integration_gray <= sent ^ (sent >> 1);
    end
  end

  assign busy = (part_valid != 4'd0) | dump_valid | (skid_count != 2'd0) | (part_ready != 4'd0);

endmodule
