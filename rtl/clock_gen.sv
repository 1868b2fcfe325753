`default_nettype none

module clock_gen (
  input  wire logic clk_core,
  input  wire logic rst_n,
  input  wire logic test_mode,
  output wire logic clk_div2,
  output wire logic clk_div4,
  output wire logic rpt_clk
);

  logic hold_n;
  logic div2_q;
  logic div4_q;
  logic bypass_div2;
  logic bypass_div4;

  // The synchronized reset falls asynchronously to clk_core. Only hold_n samples it; both dividers
  // read that registered copy, so no divider flop decides on the asynchronous fall and both take
  // the hold at the same edge, one clk_core cycle after hold_n.
  always_ff @(posedge clk_core) begin
    hold_n <= rst_n;
  end

  // The divider flops have no asynchronous reset, so that a reset never cuts a divided clock
  // short. In reset clk_div2 stops low and clk_div4 finishes its high phase first. Both resolve
  // from an unknown start.
  always_ff @(posedge clk_core) begin
    if (!hold_n) begin
      div2_q <= 1'b0;
    end else begin
      div2_q <= ~div2_q;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!hold_n) begin
      div4_q <= div4_q & div2_q;
    end else begin
      div4_q <= div4_q ^ ~div2_q;
    end
  end

  // scan bypass, delayed by the divider's clock-to-output time
  clock_delay u_dly_div2 (
    .clk_in (clk_core),
    .clk_out(bypass_div2)
  );

  clock_delay u_dly_div4 (
    .clk_in (clk_core),
    .clk_out(bypass_div4)
  );

  clock_mux u_mux_div2 (
    .clk0   (div2_q),
    .clk1   (bypass_div2),
    .select (test_mode),
    .clk_out(clk_div2)
  );

  clock_mux u_mux_div4 (
    .clk0   (div4_q),
    .clk1   (bypass_div4),
    .select (test_mode),
    .clk_out(clk_div4)
  );

  // forwarded report clock
  clock_buffer u_rpt_clk_buf (
    .clk_in (clk_div4),
    .clk_out(rpt_clk)
  );

endmodule

`default_nettype wire
