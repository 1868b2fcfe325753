`default_nettype none

module products_contract (
  input  wire logic signed [15:0] a0,
  input  wire logic signed [15:0] a1,
  input  wire logic signed [15:0] a2,
  input  wire logic signed [15:0] a3,
  input  wire logic signed [11:0] b0,
  input  wire logic signed [11:0] b1,
  input  wire logic signed [11:0] b2,
  input  wire logic signed [11:0] b3,
  input  wire logic               subtract,
  input  wire logic signed [28:0] addend_real,
  input  wire logic signed [28:0] addend_imag,
  output logic      signed [28:0] sum_real,
  output logic      signed [28:0] sum_imag
);

  logic signed [27:0] product [4];
  logic signed [28:0] product_real;
  logic signed [28:0] product_imag;

  assign product[0] = a0 * b0;
  assign product[1] = a1 * b1;
  assign product[2] = a2 * b2;
  assign product[3] = a3 * b3;
  assign product_real = 29'(product[0]) - 29'(product[1]);
  assign product_imag = 29'(product[2]) + 29'(product[3]);
  assign sum_real = subtract ? addend_real - product_real : addend_real + product_real;
  assign sum_imag = subtract ? addend_imag - product_imag : addend_imag + product_imag;

endmodule

`default_nettype wire
