module sample_input (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [3:0]  res_i,
  input  wire [3:0]  res_q,
  input  wire        res_toggle,
  output logic       sample_valid,
  output logic [3:0] xing_res_i,
  output logic [3:0] xing_res_q,
  output logic [12:0] epoch
);

  logic       xing_res_toggle;
  logic       toggle_seen;

  // residual capture from clk_div2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xing_res_i <= '0;
      xing_res_q <= '0;
      xing_res_toggle <= 1'b0;
    end else begin
      xing_res_i <= res_i;
      xing_res_q <= res_q;
      xing_res_toggle <= res_toggle;
    end
  end

  // the captured residual is held for at least 16 cycles after its toggle, so it is
  // still valid while sample_valid is high.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      toggle_seen <= xing_res_toggle;
      sample_valid <= xing_res_toggle != toggle_seen;
    end
  end

  // epoch count modulo 8191
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= '0;
    end else if (sample_valid) begin
      epoch <= (epoch == 13'd8190) ? 13'd0 : epoch + 13'd1;
    end
  end

endmodule
