// APB3 register slave and the pclk side of the configuration handshake.
module xeng_apb #(
  parameter int LANES = xeng_pkg::LANES
) (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        request,
  output logic        held_enable,
  output logic [7:0]  held_length,
  output logic [7:0]  held_threshold,
  output logic [7:0]  held_median_step,
  output logic [7:0]  held_mad_step,
  input  logic        acknowledge,
  input  logic        loaded,
  input  logic [15:0] integration_gray
);

  localparam logic [2:0] CTRL        = 3'd0;
  localparam logic [2:0] LENGTH      = 3'd1;
  localparam logic [2:0] THRESHOLD   = 3'd2;
  localparam logic [2:0] MEDIAN_STEP = 3'd3;
  localparam logic [2:0] MAD_STEP    = 3'd4;
  localparam logic [2:0] LANE_COUNT  = 3'd5;
  localparam logic [2:0] STATUS      = 3'd6;
  localparam logic [2:0] INTEGRATION = 3'd7;

  // CROSSINGS FROM CLK
  // Synchronizer instances are named u_sync*. The scan stitching keeps each first stage ahead of its second
  // stage on a chain, never at a chain's end.

  logic        acknowledge_seen;
  logic        loaded_seen;
  logic [15:0] gray_seen;

  xeng_sync u_sync_acknowledge (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  xeng_sync u_sync_loaded (
    .clk   (pclk),
    .rst_n (rst_n),
    .d     (loaded),
    .q     (loaded_seen)
  );

  for (genvar b = 0; b < 16; b++) begin : g_gray_sync
    xeng_sync u_sync (
      .clk   (pclk),
      .rst_n (rst_n),
      .d     (integration_gray[b]),
      .q     (gray_seen[b])
    );
  end

  // A reset of the core clears its Gray count on all bits at once, so the synchronized count can tear for a
  // cycle. The count takes a third stage, and reads 0 while the synchronized loaded level is low. The same core
  // reset clears loaded, so that level is low by the time a torn count reaches the third stage, and loaded rises
  // again only after a commit, while the count is still 0.
  logic [15:0] gray_held;
  logic [15:0] integrations;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      gray_held <= '0;
    end else begin
      gray_held <= gray_seen;
    end
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      integrations[b] = loaded_seen & ^(gray_held >> b);
    end
  end

  // DECODE

  logic [2:0] index;
  logic       mapped;
  logic       read_only;
  logic       error;
  logic       write;

  // Eight words from 0x000 to 0x01C are mapped; any other address, or a byte offset, is an error.
  assign index = paddr[4:2];
  assign mapped = paddr[11:5] == 7'd0 && paddr[1:0] == 2'd0;
  assign read_only = index >= LANE_COUNT;
  assign error = ~mapped | (pwrite & (read_only | (index == LENGTH && pwdata[7:0] == 8'd0)));
  assign write = psel & penable & pready & pwrite & ~error;

  // REGISTERS

  logic       enable;
  logic [7:0] length;
  logic [7:0] threshold;
  logic [7:0] median_step;
  logic [7:0] mad_step;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      length <= 8'd16;
      threshold <= 8'h40;
      median_step <= 8'h02;
      mad_step <= 8'h01;
    end else if (write) begin
      case (index)
        CTRL:        enable <= pwdata[0];
        LENGTH:      length <= pwdata[7:0];
        THRESHOLD:   threshold <= pwdata[7:0];
        MEDIAN_STEP: median_step <= pwdata[7:0];
        default:     mad_step <= pwdata[7:0];
      endcase
    end
  end

  // HANDSHAKE

  // A transfer is due after a write, after reset and while the core holds no configuration. A new request
  // waits until the acknowledge of the last one has fallen.
  logic pending;
  logic start;
  logic busy;

  assign start = ~request & ~acknowledge_seen & (pending | ~loaded_seen);
  assign busy = pending | request | ~loaded_seen;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b1;
      request <= 1'b0;
    end else begin
      pending <= write | (pending & ~start);
      request <= start | (request & ~acknowledge_seen);
    end
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      held_enable <= 1'b0;
      held_length <= 8'd16;
      held_threshold <= 8'h40;
      held_median_step <= 8'h02;
      held_mad_step <= 8'h01;
    end else if (start) begin
      held_enable <= enable;
      held_length <= length;
      held_threshold <= threshold;
      held_median_step <= median_step;
      held_mad_step <= mad_step;
    end
  end

  // READ DATA

  // Read data and error are registered from the address of every selected cycle, so they are valid in the
  // access phase and again in the first cycle after reset.
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (index)
      CTRL:        read_value[0] = enable;
      LENGTH:      read_value[7:0] = length;
      THRESHOLD:   read_value[7:0] = threshold;
      MEDIAN_STEP: read_value[7:0] = median_step;
      MAD_STEP:    read_value[7:0] = mad_step;
      LANE_COUNT:  read_value[7:0] = 8'(LANES);
      STATUS:      read_value[1:0] = {loaded_seen, busy};
      INTEGRATION: read_value[15:0] = integrations;
    endcase
  end

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      pready <= 1'b1;
      pslverr <= psel & error;
      prdata <= (psel & mapped) ? read_value : '0;
    end
  end

endmodule
