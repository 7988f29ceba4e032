// Dump queue of eight totals behind the registered dump port.
module xeng_dump_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         read,
  input  logic [95:0]  read_data,
  output logic         credit,
  output logic         busy,
  output logic         dump_valid,
  output logic [105:0] dump_data,
  input  logic         dump_ready
);

  // FETCH

  logic fetch_pending;
  logic push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pending <= 1'b0;
      push <= 1'b0;
    end else begin
      fetch_pending <= read;
      push <= fetch_pending;
    end
  end

  // TAG

  logic [1:0] channel;
  logic [3:0] slot;
  logic [3:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel <= 2'd0;
      slot <= 4'd0;
      product <= 4'd0;
    end else if (push) begin
      product <= product + 4'd1;
      if (product == 4'd15) begin
        slot <= slot == 4'd8 ? 4'd0 : slot + 4'd1;
        if (slot == 4'd8) begin
          channel <= channel == 2'd2 ? 2'd0 : channel + 2'd1;
        end
      end
    end
  end

  // STORAGE

  logic [105:0] entry [8];
  logic [3:0]   write_pointer;
  logic [3:0]   read_pointer;
  logic         filled;
  logic         advance;
  logic         pop;
  logic [3:0]   outstanding;   // reads issued and not yet moved to the port

  assign filled = write_pointer != read_pointer;
  assign advance = !dump_valid || dump_ready;
  assign pop = filled && advance;
  assign credit = !outstanding[3];
  assign busy = outstanding != 4'd0 || dump_valid;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer[2:0]] <= {channel, slot, product, read_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      outstanding <= 4'd0;
    end else begin
      write_pointer <= write_pointer + 4'(push);
      read_pointer <= read_pointer + 4'(pop);
      outstanding <= outstanding + 4'(read) - 4'(pop);
    end
  end

  // PORT

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid <= 1'b0;
    end else if (advance) begin
      dump_valid <= filled;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      dump_data <= entry[read_pointer[2:0]];
    end
  end

endmodule
