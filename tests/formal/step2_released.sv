`default_nettype none

module step2_released (
  input  wire logic signed [15:0] gain_i,
  input  wire logic signed [15:0] gain_q,
  input  wire logic signed [11:0] host_i,
  input  wire logic signed [11:0] host_q,
  input  wire logic signed [11:0] rx_i,
  input  wire logic signed [11:0] rx_q,
  output logic      signed [14:0] residual_i,
  output logic      signed [14:0] residual_q
);

  logic signed [27:0] product [4];
  logic signed [28:0] sum_real;
  logic signed [28:0] sum_imag;
  logic signed [14:0] estimate_i;
  logic signed [14:0] estimate_q;

  assign product[0] = gain_i * host_i;
  assign product[1] = gain_q * host_q;
  assign product[2] = gain_i * host_q;
  assign product[3] = gain_q * host_i;
  assign sum_real = 29'(product[0]) - 29'(product[1]);
  assign sum_imag = 29'(product[2]) + 29'(product[3]);
  assign estimate_i = 15'((sum_real + 29'sd8192) >>> 14);
  assign estimate_q = 15'((sum_imag + 29'sd8192) >>> 14);
  assign residual_i = 15'(rx_i) - estimate_i;
  assign residual_q = 15'(rx_q) - estimate_q;

endmodule

`default_nettype wire
