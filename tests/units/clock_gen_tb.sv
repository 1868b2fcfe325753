`timescale 1ns/1ps

module clock_gen_tb;

  localparam real CORE_PERIOD = 8.68;
  localparam real TOLERANCE = 0.2;
  localparam int HOLD_CYCLES = 14;
  localparam int RUN_CYCLES = 16;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  wire  clk_div2;
  wire  clk_div4;
  wire  rpt_clk;

  clock_gen u (
    .clk_core (clk_core),
    .rst_n    (rst_n),
    .test_mode(1'b0),
    .clk_div2 (clk_div2),
    .clk_div4 (clk_div4),
    .rpt_clk  (rpt_clk)
  );

  always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

  initial begin
    #100_000;
    $display("watchdog: simulation time limit reached");
    $display("BENCH FAIL");
    $finish;
  end

  // clock outputs by index: 0 clk_div2, 1 clk_div4, 2 rpt_clk
  string clock_name [3] = '{"clk_div2", "clk_div4", "rpt_clk"};
  real   high_expected [3] = '{CORE_PERIOD, 2.0 * CORE_PERIOD, 2.0 * CORE_PERIOD};
  real   low_normal [3] = '{CORE_PERIOD, 2.0 * CORE_PERIOD, 2.0 * CORE_PERIOD};
  logic  previous [3] = '{1'bx, 1'bx, 1'bx};
  real   rise_time [3] = '{-1.0, -1.0, -1.0};
  real   fall_time [3] = '{-1.0, -1.0, -1.0};
  int    rises [3] = '{0, 0, 0};
  int    late_edges [3] = '{0, 0, 0};

  string case_name = "start";
  bit    checking = 1'b0;
  real   quiet_from = 1.0e9;
  real   last_core_rise = 0.0;
  int    phases_checked = 0;
  int    cases_run = 0;
  int    errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("failed case %s: %s at %0.3f ns", case_name, text, $realtime);
  endtask

  always @(posedge clk_core) last_core_rise = $realtime;

  // phase lengths, edge alignment and edges while the reset is held
  task automatic clock_edge(input int index, input logic value);
    real now;
    real length;
    now = $realtime;
    if (checking && now > quiet_from)
      late_edges[index]++;
    if (value === 1'b1 && previous[index] === 1'b0) begin
      rises[index]++;
      if (checking && fall_time[index] >= 0.0) begin
        length = now - fall_time[index];
        phases_checked++;
        if (length < low_normal[index] - TOLERANCE)
          fail($sformatf("%s low for %0.3f ns, normal %0.3f ns", clock_name[index], length,
                         low_normal[index]));
      end
      if (checking && (now - last_core_rise > TOLERANCE))
        fail($sformatf("%s rose %0.3f ns after a clk_core edge", clock_name[index],
                       now - last_core_rise));
      rise_time[index] = now;
    end
    if (value === 1'b0 && previous[index] === 1'b1) begin
      if (checking && rise_time[index] >= 0.0) begin
        length = now - rise_time[index];
        phases_checked++;
        if (length < high_expected[index] - TOLERANCE || length > high_expected[index] + TOLERANCE)
          fail($sformatf("%s high for %0.3f ns, expected %0.3f ns", clock_name[index], length,
                         high_expected[index]));
      end
      fall_time[index] = now;
    end
    if (checking && value !== 1'b0 && value !== 1'b1)
      fail($sformatf("%s is %b", clock_name[index], value));
    previous[index] = value;
  endtask

  always @(clk_div2) clock_edge(0, clk_div2);
  always @(clk_div4) clock_edge(1, clk_div4);
  always @(rpt_clk) clock_edge(2, rpt_clk);

  // One reset whose fall lands offset ns from edge n (negative: ahead of it), where edge n - 1
  // leaves the divider flops at div2 and div4; seen is {clk_div2, clk_div4, rpt_clk} 0.2 ns after
  // edge n. Late 1 makes div4_q take its running value at edge n, as a flop that missed the fall
  // would, and late 2 div2_q. Both dividers read the registered copy hold_n, which takes the fall
  // at edge n, so on this RTL neither flop reads the fall at edge n and the forced value is the
  // one it takes anyway; the cases stay as the check of a divider that decides on the fall.
  task automatic reset_case(input logic div2, input logic div4, input int late, input real offset,
                            output logic [2:0] seen);
    string late_name [3] = '{"none late", "div4_q late", "div2_q late"};
    real edge_n;
    logic next_div2;
    logic next_div4;
    int searched;
    int rises_at_release [3];

    if (offset < 0.0)
      case_name = $sformatf("div2_q %b div4_q %b, fall %0.2f ns before edge n, %s", div2, div4,
                            -offset, late_name[late]);
    else
      case_name = $sformatf("div2_q %b div4_q %b, fall %0.2f ns after edge n, %s", div2, div4,
                            offset, late_name[late]);
    cases_run++;
    seen = 3'bxxx;

    // edge n - 1
    searched = 0;
    forever begin
      @(posedge clk_core);
      #0.1;
      if (u.div2_q === div2 && u.div4_q === div4)
        break;
      searched++;
      if (searched > 8) begin
        fail("divider phase never reached");
        return;
      end
    end
    edge_n = last_core_rise + CORE_PERIOD;

    // fall of the reset, and the divided clocks just after edge n
    #(edge_n + offset - $realtime);
    rst_n = 1'b0;
    quiet_from = edge_n + 4.0 * CORE_PERIOD + 0.1;
    next_div2 = ~u.div2_q;
    next_div4 = u.div4_q ^ ~u.div2_q;

    // The force waits for #0 so that the divider has taken its own next state from the flops'
    // values ahead of the edge, and the late flop then keeps the forced value until edge n + 1.
    if (late != 0 && offset < 0.0) begin
      @(posedge clk_core);
      #0;
      if (late == 1) begin
        if (next_div4)
          force u.div4_q = 1'b1;
        else
          force u.div4_q = 1'b0;
      end
      if (late == 2) begin
        if (next_div2)
          force u.div2_q = 1'b1;
        else
          force u.div2_q = 1'b0;
      end
      #0.1;
      if (late == 1)
        release u.div4_q;
      if (late == 2)
        release u.div2_q;
    end else begin
      #(edge_n + 0.2 - $realtime);
      seen = {clk_div2, clk_div4, rpt_clk};
    end

    // stopped low while held
    for (int index = 0; index < 3; index++)
      late_edges[index] = 0;
    repeat (HOLD_CYCLES) @(posedge clk_core);
    #0.1;
    for (int index = 0; index < 3; index++) begin
      if (late_edges[index] != 0)
        fail($sformatf("%s changed %0d times while the reset was held", clock_name[index],
                       late_edges[index]));
      if (previous[index] !== 1'b0)
        fail($sformatf("%s is %b while the reset is held", clock_name[index], previous[index]));
    end
    quiet_from = 1.0e9;

    // synchronous release, then running again
    @(posedge clk_core);
    rst_n <= 1'b1;
    for (int index = 0; index < 3; index++)
      rises_at_release[index] = rises[index];
    repeat (RUN_CYCLES) @(posedge clk_core);
    #0.1;
    if (rises[0] - rises_at_release[0] < RUN_CYCLES / 2 - 2)
      fail($sformatf("clk_div2 rose %0d times in %0d cycles after release", rises[0] - rises_at_release[0],
                     RUN_CYCLES));
    for (int index = 1; index < 3; index++) begin
      if (rises[index] - rises_at_release[index] < RUN_CYCLES / 4 - 1)
        fail($sformatf("%s rose %0d times in %0d cycles after release", clock_name[index],
                       rises[index] - rises_at_release[index], RUN_CYCLES));
    end
  endtask

  // divider phases after edge n - 1 as {div2_q, div4_q}, and fall times ahead of edge n
  logic [1:0] phases [4] = '{2'b00, 2'b11, 2'b01, 2'b10};
  real        fall_leads [3] = '{0.5, 4.0, 8.0};
  logic [2:0] seen;
  logic [2:0] seen_before;
  int         sides_compared = 0;

  initial begin
    // reset from an unknown start
    repeat (6) @(posedge clk_core);
    rst_n <= 1'b1;
    repeat (12) @(posedge clk_core);
    #0.1;
    checking = 1'b1;

    // the four divider phases, each with the hold taken by both flops and by one of them late
    for (int late = 0; late < 3; late++) begin
      for (int phase = 0; phase < 4; phase++) begin
        for (int lead = 0; lead < 3; lead++) begin
          reset_case(phases[phase][1], phases[phase][0], late, -fall_leads[lead], seen);
        end
      end
    end

    // A fall 50 ps before edge n and one 50 ps after it: no divider flop may decide on the
    // asynchronous fall, so the divided clocks just after edge n are the same on both sides.
    for (int phase = 0; phase < 4; phase++) begin
      reset_case(phases[phase][1], phases[phase][0], 0, -0.05, seen_before);
      reset_case(phases[phase][1], phases[phase][0], 0, 0.05, seen);
      sides_compared++;
      if (seen_before !== seen || (^seen) === 1'bx)
        fail($sformatf("{clk_div2, clk_div4, rpt_clk} 0.2 ns after edge n read %b with the fall 50 ps before the edge and %b with it 50 ps after, from div2_q %b div4_q %b",
                       seen_before, seen, phases[phase][1], phases[phase][0]));
    end
    checking = 1'b0;

    $display("clock_gen: %0d cases, %0d phases checked, %0d fall sides compared, %0d errors",
             cases_run, phases_checked, sides_compared, errors);
    if (phases_checked < 36 * 20 || sides_compared != 4) begin
      errors++;
      $display("failed case summary: %0d phases checked, too few to judge", phases_checked);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
