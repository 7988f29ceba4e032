// Accumulator: read-modify-write of the integration totals in three 512x32 macros.
module xeng_acc (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        drain_valid,
  input  logic [8:0]  drain_address,
  input  logic        drain_first,
  input  logic        drain_last,
  input  logic [3:0]  drain_position,
  output logic [3:0]  partial_position,
  input  logic [19:0] partial_real,
  input  logic [19:0] partial_imag,
  input  logic [11:0] partial_weight,
  input  logic [4:0]  partial_count,
  input  logic        dump_read,
  input  logic [8:0]  dump_address,
  output logic        port_busy,
  output logic [95:0] read_data,
  output logic        total_written,
  output logic        busy
);

  // PORT A

  // The read-modify-write owns port A whenever it reads, and the dump reader takes the other cycles.
  logic       read_enable;
  logic [8:0] read_address;

  assign port_busy = drain_valid && !drain_first;
  assign read_enable = port_busy || dump_read;
  assign read_address = port_busy ? drain_address : dump_address;

  // READ

  logic       read_valid;
  logic [8:0] read_entry;
  logic       read_first;
  logic       read_last;
  logic [3:0] read_position;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= drain_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_entry <= drain_address;
    read_first <= drain_first;
    read_last <= drain_last;
    read_position <= drain_position;
  end

  // The partial leaves the hold bank a cycle after the read, in step with the macro data.
  assign partial_position = read_position;

  // CAPTURE

  logic [31:0] macro_real;
  logic [31:0] macro_imag;
  logic [31:0] macro_weight;
  logic        capture_valid;
  logic [8:0]  capture_entry;
  logic        capture_first;
  logic        capture_last;
  logic [31:0] old_real;
  logic [31:0] old_imag;
  logic [31:0] old_weight;
  logic [19:0] add_real;
  logic [19:0] add_imag;
  logic [11:0] add_weight;
  logic [4:0]  add_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  // Macro outputs go straight into flops, since the read path leaves about 1 ns.
  always_ff @(posedge clk) begin
    capture_entry <= read_entry;
    capture_first <= read_first;
    capture_last <= read_last;
    old_real <= macro_real;
    old_imag <= macro_imag;
    old_weight <= macro_weight;
    add_real <= partial_real;
    add_imag <= partial_imag;
    add_weight <= partial_weight;
    add_count <= partial_count;
  end

  assign read_data = {old_weight, old_imag, old_real};

  // SUM

  logic [31:0] base_real;
  logic [31:0] base_imag;
  logic [31:0] base_weight;
  logic        write_valid;
  logic [8:0]  write_entry;
  logic        write_last;
  logic [31:0] total_real;
  logic [31:0] total_imag;
  logic [31:0] total_weight;

  // The first block-set of an integration clears by ignoring the stale capture.
  assign base_real = capture_first ? 32'd0 : old_real;
  assign base_imag = capture_first ? 32'd0 : old_imag;
  assign base_weight = capture_first ? 32'd0 : old_weight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_entry <= capture_entry;
    write_last <= capture_last;
    total_real <= base_real + {{12{add_real[19]}}, add_real};
    total_imag <= base_imag + {{12{add_imag[19]}}, add_imag};
    total_weight[31:12] <= base_weight[31:12] + 20'(add_weight);
    total_weight[11:0] <= base_weight[11:0] + 12'(add_count);
  end

  assign total_written = write_valid && write_last;
  assign busy = read_valid || capture_valid || write_valid;

  // CHECKS

  // An entry must not be read again before its write lands.
  always @(posedge clk) begin
    if (rst_n && drain_valid) begin
      address_reuse: assert (!(read_valid && read_entry == drain_address) && !(capture_valid && capture_entry == drain_address) && !(write_valid && write_entry == drain_address));
    end
    if (rst_n && write_valid) begin
      count_limit: assert (total_weight[11:0] <= 12'd4080);
    end
  end

  // MACROS

  logic [31:0] unused_real;
  logic [31:0] unused_imag;
  logic [31:0] unused_weight;

  xeng_sram_512x32 u_real (
    .clk      (clk),
    .a_enable (read_enable),
    .a_write  (1'b0),
    .a_addr   (read_address),
    .a_wdata  (32'd0),
    .a_mask   (32'd0),
    .a_rdata  (macro_real),
    .b_enable (write_valid),
    .b_write  (1'b1),
    .b_addr   (write_entry),
    .b_wdata  (total_real),
    .b_mask   ('1),
    .b_rdata  (unused_real)
  );

  xeng_sram_512x32 u_imag (
    .clk      (clk),
    .a_enable (read_enable),
    .a_write  (1'b0),
    .a_addr   (read_address),
    .a_wdata  (32'd0),
    .a_mask   (32'd0),
    .a_rdata  (macro_imag),
    .b_enable (write_valid),
    .b_write  (1'b1),
    .b_addr   (write_entry),
    .b_wdata  (total_imag),
    .b_mask   ('1),
    .b_rdata  (unused_imag)
  );

  xeng_sram_512x32 u_weight (
    .clk      (clk),
    .a_enable (read_enable),
    .a_write  (1'b0),
    .a_addr   (read_address),
    .a_wdata  (32'd0),
    .a_mask   (32'd0),
    .a_rdata  (macro_weight),
    .b_enable (write_valid),
    .b_write  (1'b1),
    .b_addr   (write_entry),
    .b_wdata  (total_weight),
    .b_mask   ('1),
    .b_rdata  (unused_weight)
  );

endmodule
