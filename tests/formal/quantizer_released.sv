`default_nettype none

module quantizer_released (
  input  wire logic signed [14:0] residual,
  input  wire logic        [3:0]  shift,
  output logic      signed [3:0]  level
);

  logic signed [14:0] scaled;

  assign scaled = residual >>> shift;

  always_comb begin
    if (scaled > 15'sd7) begin
      level = 4'sd7;
    end else if (scaled < -15'sd8) begin
      level = -4'sd8;
    end else begin
      level = scaled[3:0];
    end
  end

endmodule

`default_nettype wire
