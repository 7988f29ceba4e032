// Core side of the configuration handshake and the committed configuration.
module xeng_config (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       presetn,
  input  logic       request,
  input  logic       held_enable,
  input  logic [7:0] held_length,
  input  logic [7:0] held_threshold,
  input  logic [7:0] held_median_step,
  input  logic [7:0] held_mad_step,
  output logic       acknowledge,
  output logic       loaded,
  output logic       enable,
  output logic [7:0] length,
  output logic [7:0] threshold,
  output logic [7:0] median_step,
  output logic [7:0] mad_step
);

  // CROSSINGS FROM PCLK
  // Synchronizer instances are named u_sync*, as in the APB block.

  logic request_seen;
  logic apb_released;

  xeng_sync u_sync_request (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  xeng_sync u_sync_presetn (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (presetn),
    .q     (apb_released)
  );

  // CAPTURE AND COMMIT

  // The held bus is sampled only while the request is seen, and the sample is committed four cycles later
  // if the request is still up and presetn still released. A presetn that tore the sample is seen by then.
  logic       capturing;
  logic [1:0] wait_count;
  logic       valid_now;
  logic       capture;
  logic       commit;

  assign valid_now = request_seen & apb_released;
  assign capture = ~capturing & ~acknowledge & valid_now;
  assign commit = capturing & (wait_count == 2'd3) & valid_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capturing <= 1'b0;
      wait_count <= '0;
      acknowledge <= 1'b0;
      loaded <= 1'b0;
    end else begin
      capturing <= capture | (capturing & (wait_count != 2'd3));
      wait_count <= capturing ? wait_count + 2'd1 : 2'd0;
      acknowledge <= commit | (acknowledge & request_seen);
      loaded <= loaded | commit;
    end
  end

  logic       staged_enable;
  logic [7:0] staged_length;
  logic [7:0] staged_threshold;
  logic [7:0] staged_median_step;
  logic [7:0] staged_mad_step;

  always_ff @(posedge clk) begin
    if (capture) begin
      staged_enable <= held_enable;
      staged_length <= held_length;
      staged_threshold <= held_threshold;
      staged_median_step <= held_median_step;
      staged_mad_step <= held_mad_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      length <= '0;
      threshold <= '0;
      median_step <= '0;
      mad_step <= '0;
    end else if (commit) begin
      enable <= staged_enable;
      length <= staged_length;
      threshold <= staged_threshold;
      median_step <= staged_median_step;
      mad_step <= staged_mad_step;
    end
  end

endmodule
