// Double-buffered corner turn of six 256x32 macros: port A writes quarters of a line, port B reads lines.
module xeng_corner_turn (
  input  logic         clk,
  input  logic [3:0]   write_quarter,
  input  logic [7:0]   write_address,
  input  logic [47:0]  write_data,
  input  logic         read_enable,
  input  logic [7:0]   read_address,
  output logic [191:0] read_data
);

  logic [191:0] line_data;
  logic [191:0] line_mask;

  assign line_data = {4{write_data}};
  assign line_mask = {{48{write_quarter[3]}}, {48{write_quarter[2]}}, {48{write_quarter[1]}}, {48{write_quarter[0]}}};

  for (genvar m = 0; m < 6; m++) begin : g_macro
    xeng_sram_256x32 u_sram (
      .clk      (clk),
      .a_enable (|line_mask[32*m +: 32]),
      .a_write  (1'b1),
      .a_addr   (write_address),
      .a_wdata  (line_data[32*m +: 32]),
      .a_mask   (line_mask[32*m +: 32]),
      .a_rdata  (),
      .b_enable (read_enable),
      .b_write  (1'b0),
      .b_addr   (read_address),
      .b_wdata  ('0),
      .b_mask   ('0),
      .b_rdata  (read_data[32*m +: 32])
    );
  end

endmodule
