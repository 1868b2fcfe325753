`default_nettype none

module residual_quantizer (
  input  wire logic signed [14:0] residual,
  input  wire logic        [3:0]  shift,
  output logic      signed [3:0]  level
);

  logic [3:0]  window;
  logic [13:0] above;
  logic        high;
  logic        low;

  // four bits at the shift
  assign window = 4'(residual >>> shift);

  // bits above the window
  for (genvar i = 0; i < 14; i++) begin : g_above
    assign above[i] = 5'(i) >= 5'(shift) + 5'd3;
  end

  // saturation, decoded beside the selection
  assign high = ~residual[14] & |(residual[13:0] & above);
  assign low = residual[14] & |(~residual[13:0] & above);

  always_comb begin
    if (high) begin
      level = 4'sd7;
    end else if (low) begin
      level = -4'sd8;
    end else begin
      level = window;
    end
  end

endmodule

`default_nettype wire
