// Complex multiply lane: operands, cross product and weighted product in three stages.
module xeng_lane (
  input  logic        clk,
  input  logic [11:0] row,               // {weight, imaginary, real}
  input  logic [11:0] column,
  input  logic        start,
  output logic [15:0] weighted_real,
  output logic [15:0] weighted_imag,
  output logic [7:0]  weight,
  output logic        weighted_start
);

  // OPERANDS

  logic [11:0] row_operand;
  logic [11:0] column_operand;
  logic        operand_start;

  always_ff @(posedge clk) begin
    row_operand <= row;
    column_operand <= column;
    operand_start <= start;
  end

  // CROSS PRODUCT

  logic signed [3:0] row_real;
  logic signed [3:0] row_imag;
  logic signed [3:0] column_real;
  logic signed [3:0] column_imag;
  logic signed [8:0] cross_real;
  logic signed [8:0] cross_imag;
  logic [7:0]        cross_weight;
  logic signed [8:0] product_real;
  logic signed [8:0] product_imag;
  logic [7:0]        product_weight;
  logic              product_start;

  assign row_real = row_operand[3:0];
  assign row_imag = row_operand[7:4];
  assign column_real = column_operand[3:0];
  assign column_imag = column_operand[7:4];
  assign cross_real = 9'(row_real) * 9'(column_real) + 9'(row_imag) * 9'(column_imag);
  assign cross_imag = 9'(row_imag) * 9'(column_real) - 9'(row_real) * 9'(column_imag);
  assign cross_weight = 8'(row_operand[11:8]) * 8'(column_operand[11:8]);

  always_ff @(posedge clk) begin
    product_real <= cross_real;
    product_imag <= cross_imag;
    product_weight <= cross_weight;
    product_start <= operand_start;
  end

  // WEIGHTED PRODUCT

  logic signed [15:0] signed_weight;

  assign signed_weight = signed'({8'd0, product_weight});

  always_ff @(posedge clk) begin
    weighted_real <= 16'(product_real) * signed_weight;
    weighted_imag <= 16'(product_imag) * signed_weight;
    weight <= product_weight;
    weighted_start <= product_start;
  end

endmodule
