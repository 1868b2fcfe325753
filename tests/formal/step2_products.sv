`default_nettype none

module step2_products #(
  parameter logic [13:0] ROUNDING = 14'h1FFF
) (
  input  wire logic signed [15:0] gain_i,
  input  wire logic signed [15:0] gain_q,
  input  wire logic signed [11:0] host_i,
  input  wire logic signed [11:0] host_q,
  input  wire logic signed [11:0] rx_i,
  input  wire logic signed [11:0] rx_q,
  output logic      signed [14:0] residual_i,
  output logic      signed [14:0] residual_q
);

  logic signed [28:0] sum_real;
  logic signed [28:0] sum_imag;

  products_contract u_products (
    .a0         (gain_i),
    .a1         (gain_q),
    .a2         (gain_i),
    .a3         (gain_q),
    .b0         (host_i),
    .b1         (host_q),
    .b2         (host_q),
    .b3         (host_i),
    .subtract   (1'b1),
    .addend_real({15'(rx_i), ROUNDING}),
    .addend_imag({15'(rx_q), ROUNDING}),
    .sum_real   (sum_real),
    .sum_imag   (sum_imag)
  );

  assign residual_i = sum_real[28:14];
  assign residual_q = sum_imag[28:14];

endmodule

`default_nettype wire
