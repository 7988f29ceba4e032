// Dump reader: fetches finished totals in address order on the cycles that port A has free.
module xeng_dump_reader (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       total_written,
  input  logic       port_busy,
  input  logic       credit,
  output logic       read,
  output logic [8:0] read_address,
  output logic [5:0] read_tile,
  output logic       pending
);

  // Both pointers count the words of every integration in turn, and the physical address is their low nine bits.
  // The writes can run a full 512 words ahead, so the pointers carry a tenth bit.
  logic [9:0] read_pointer;
  logic [9:0] write_pointer;

  assign pending = read_pointer != write_pointer;
  assign read = pending && credit && !port_busy;
  assign read_address = read_pointer[8:0];
  assign read_tile = read_pointer[9:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 10'd0;
      write_pointer <= 10'd0;
    end else begin
      if (read) begin
        read_pointer <= read_pointer + 10'd1;
      end
      if (total_written) begin
        write_pointer <= write_pointer + 10'd1;
      end
    end
  end

endmodule
