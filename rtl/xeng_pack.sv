// Corner-turn write stage: one blanked word a cycle into its quarter of a 192-bit line.
module xeng_pack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [47:0] in_data,
  input  logic [3:0]  in_sample,
  input  logic [1:0]  in_channel,
  input  logic [2:0]  in_word,
  input  logic        in_bank,
  output logic [3:0]  write_quarter,   // one-hot, none when idle
  output logic [7:0]  write_address,
  output logic [47:0] write_data,
  output logic        complete,        // the last word of a block-set is written this cycle
  output logic        complete_bank,
  output logic        busy
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_quarter <= '0;
      complete <= 1'b0;
    end else begin
      write_quarter <= {4{in_valid}} & (4'b0001 << in_word[1:0]);
      complete <= in_valid && in_sample == 4'd15 && in_channel == 2'd2 && in_word == 3'd7;
    end
  end

  // Line address {bank, channel, sample, half}, where half 0 holds inputs 0 to 15.
  always_ff @(posedge clk) begin
    write_address <= {in_bank, in_channel, in_sample, in_word[2]};
    write_data <= in_data;
    complete_bank <= in_bank;
  end

  assign busy = write_quarter != 4'd0;

endmodule
