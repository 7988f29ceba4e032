// Interference blanking against a median and MAD tracker kept per input and channel.
module xeng_blank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  threshold,
  input  logic [7:0]  median_step,
  input  logic [7:0]  mad_step,
  input  logic        head_valid,
  input  logic [47:0] head_data,
  input  logic [3:0]  head_sample,
  input  logic [1:0]  head_channel,
  input  logic [2:0]  head_word,
  input  logic        head_bank,
  output logic        accept,
  output logic        tracker_ready,
  output logic        out_valid,
  output logic [47:0] out_data,
  output logic [3:0]  out_sample,
  output logic [1:0]  out_channel,
  output logic [2:0]  out_word,
  output logic        out_bank,
  output logic        busy
);

  localparam logic [15:0] START_STATE = 16'hFF00;  // MAD 255, median 0

  // TRACKER START STATE

  logic [4:0] init_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_address <= '0;
      tracker_ready <= 1'b0;
    end else if (!tracker_ready) begin
      init_address <= init_address + 5'd1;
      tracker_ready <= init_address == 5'd23;
    end
  end

  // ISSUE

  logic       valid1;
  logic       valid2;
  logic       valid3;
  logic       valid4;
  logic       write_valid;
  logic [3:0] sample1;
  logic [3:0] sample2;
  logic [3:0] sample3;
  logic       head_start;
  logic       step_pending;
  logic       issue;

  // Word 0 waits for the steps of a discarded block-set still in flight, so that it reads their results.
  assign head_start = head_sample == 4'd0 && head_channel == 2'd0 && head_word == 3'd0;
  assign step_pending = (valid1 && sample1 == 4'd0) || (valid2 && sample2 == 4'd0) || (valid3 && sample3 == 4'd0)
                        || (valid4 && out_sample == 4'd0);
  assign accept = tracker_ready & ~write_valid & ~(head_start & step_pending);
  assign issue = head_valid & accept;

  // TRACKER MACRO

  logic [1:0]       write_channel;
  logic [2:0]       write_word;
  logic [3:0][15:0] write_state;
  logic [3:0]       write_mask;
  logic [4:0]       tracker_line;
  logic [31:0]      tracker_a_data;
  logic [31:0]      tracker_b_data;

  always_comb begin
    tracker_line = {head_channel, head_word};
    if (!tracker_ready) begin
      tracker_line = init_address;
    end else if (write_valid) begin
      tracker_line = {write_channel, write_word};
    end
  end

  xeng_sram_256x32 u_tracker (
    .clk      (clk),
    .a_enable (~tracker_ready | write_valid | issue),
    .a_write  (~tracker_ready | write_valid),
    .a_addr   ({2'b00, tracker_line, 1'b0}),
    .a_wdata  (tracker_ready ? {write_state[1], write_state[0]} : {2{START_STATE}}),
    .a_mask   (tracker_ready ? {{16{write_mask[1]}}, {16{write_mask[0]}}} : '1),
    .a_rdata  (tracker_a_data),
    .b_enable (~tracker_ready | write_valid | issue),
    .b_write  (~tracker_ready | write_valid),
    .b_addr   ({2'b00, tracker_line, 1'b1}),
    .b_wdata  (tracker_ready ? {write_state[3], write_state[2]} : {2{START_STATE}}),
    .b_mask   (tracker_ready ? {{16{write_mask[3]}}, {16{write_mask[2]}}} : '1),
    .b_rdata  (tracker_b_data)
  );

  // PIPELINE VALID

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      valid1 <= issue;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      write_valid <= valid4 && out_sample == 4'd0;
    end
  end

  assign out_valid = valid4;
  assign busy = ~tracker_ready | valid1 | valid2 | valid3 | valid4 | write_valid;

  // BLOCK-SET SETTINGS

  logic [7:0] threshold_held;
  logic [7:0] median_step_held;
  logic [7:0] mad_step_held;
  logic [1:0] channel1;
  logic [2:0] word1;

  always_ff @(posedge clk) begin
    if (valid1 && sample1 == 4'd0 && channel1 == 2'd0 && word1 == 3'd0) begin
      threshold_held <= threshold;
      median_step_held <= median_step;
      mad_step_held <= mad_step;
    end
  end

  // STAGE 1: TRACKER READ

  logic [47:0] data1;
  logic        bank1;

  always_ff @(posedge clk) begin
    data1 <= head_data;
    sample1 <= head_sample;
    channel1 <= head_channel;
    word1 <= head_word;
    bank1 <= head_bank;
  end

  // STAGE 2: POWER AND STATE

  logic [47:0]     data2;
  logic [1:0]      channel2;
  logic [2:0]      word2;
  logic            bank2;
  logic [3:0][7:0] power1;
  logic [3:0][7:0] power2;
  logic [3:0][7:0] median2;
  logic [3:0][7:0] mad2;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic signed [7:0] real_part;
      logic signed [7:0] imaginary_part;
      logic        [7:0] magnitude;
      real_part = 8'(signed'(data1[12*n +: 4]));
      imaginary_part = 8'(signed'(data1[12*n+4 +: 4]));
      magnitude = 8'(real_part * real_part + imaginary_part * imaginary_part);
      // Only (-8, -8) reaches 2 x 128, which clamps to 255.
      power1[n] = magnitude[7] ? 8'd255 : {magnitude[6:0], 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    data2 <= data1;
    sample2 <= sample1;
    channel2 <= channel1;
    word2 <= word1;
    bank2 <= bank1;
    power2 <= power1;
    median2 <= {tracker_b_data[23:16], tracker_b_data[7:0], tracker_a_data[23:16], tracker_a_data[7:0]};
    mad2 <= {tracker_b_data[31:24], tracker_b_data[15:8], tracker_a_data[31:24], tracker_a_data[15:8]};
  end

  // STAGE 3: DEVIATION AND THRESHOLD PRODUCT

  logic [47:0]      data3;
  logic [1:0]       channel3;
  logic [2:0]       word3;
  logic             bank3;
  logic [3:0][7:0]  median3;
  logic [3:0][7:0]  mad3;
  logic [3:0][7:0]  deviation3;
  logic [3:0]       median_up3;
  logic [3:0][11:0] product_low3;
  logic [3:0][11:0] product_high3;

  always_ff @(posedge clk) begin
    data3 <= data2;
    sample3 <= sample2;
    channel3 <= channel2;
    word3 <= word2;
    bank3 <= bank2;
    median3 <= median2;
    mad3 <= mad2;
    for (int n = 0; n < 4; n++) begin
      median_up3[n] <= power2[n] > median2[n];
      deviation3[n] <= (power2[n] > median2[n]) ? power2[n] - median2[n] : median2[n] - power2[n];
      // The product threshold x MAD is split over two stages by the MAD's nibbles.
      product_low3[n] <= 12'(threshold_held) * 12'(mad2[n][3:0]);
      product_high3[n] <= 12'(threshold_held) * 12'(mad2[n][7:4]);
    end
  end

  // STAGE 4: BLANKING AND MEDIAN STEP

  logic [3:0][7:0] median_next3;
  logic [3:0]      blanked3;
  logic [3:0]      stepping3;
  logic [3:0]      mad_up3;
  logic [3:0][7:0] spread3;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic [11:0] limit;
      logic [7:0]  move;
      // 16 x deviation > threshold x MAD holds exactly when deviation > floor(threshold x MAD / 16).
      limit = product_high3[n] + {4'd0, product_low3[n][11:4]};
      blanked3[n] = {4'd0, deviation3[n]} > limit;
      move = (median_step_held < deviation3[n]) ? median_step_held : deviation3[n];
      median_next3[n] = median_up3[n] ? median3[n] + move : median3[n] - move;
      mad_up3[n] = deviation3[n] > mad3[n];
      spread3[n] = mad_up3[n] ? deviation3[n] - mad3[n] : mad3[n] - deviation3[n];
      stepping3[n] = data3[12*n+8 +: 4] != 4'd0;
    end
  end

  logic [3:0][7:0] median4;
  logic [3:0][7:0] mad4;
  logic [3:0]      mad_up4;
  logic [3:0][7:0] spread4;
  logic [3:0]      stepping4;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      out_data[12*n +: 8] <= data3[12*n +: 8];
      out_data[12*n+8 +: 4] <= blanked3[n] ? 4'd0 : data3[12*n+8 +: 4];
    end
    out_sample <= sample3;
    out_channel <= channel3;
    out_word <= word3;
    out_bank <= bank3;
    median4 <= median_next3;
    mad4 <= mad3;
    mad_up4 <= mad_up3;
    spread4 <= spread3;
    stepping4 <= stepping3;
  end

  // STAGE 5: MAD STEP AND WRITE-BACK

  logic [3:0][7:0] mad_next4;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic [7:0] move;
      move = (mad_step_held < spread4[n]) ? mad_step_held : spread4[n];
      mad_next4[n] = mad_up4[n] ? mad4[n] + move : mad4[n] - move;
    end
  end

  always_ff @(posedge clk) begin
    write_channel <= out_channel;
    write_word <= out_word;
    write_mask <= stepping4;
    for (int n = 0; n < 4; n++) begin
      write_state[n] <= {mad_next4[n], median4[n]};
    end
  end

endmodule
