`timescale 1ns/1ps

module peak_unit_tb;

  localparam int TREE_WIDTH = 32;
  localparam int DELAYS = 16 * TREE_WIDTH;
  localparam int WORDS = 64 * TREE_WIDTH;
  localparam int LANES = 4;
  localparam int SLOTS = 3;
  localparam int REPORT_WORDS = 9;
  // a partition needs a dwell of at least one block (32 samples at 16 clk_core cycles or more)
  // between its dumps, which is 128 clk_div4 cycles
  localparam int BLOCK_GAP = 128;
  localparam int RANDOM_ROUNDS = 300;
  localparam int CASE_PRINT_LIMIT = 10;
  localparam int ERROR_LIMIT = 2000;
  localparam real PERIOD_NS = 34.72;
  localparam real WATCHDOG_NS = 2.0e8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   dump_valid;
  logic [3:0]   dump_sof;
  logic [127:0] dump_data;
  logic [4:0]   peak_shift = '0;
  wire  [31:0]  rpt_data;
  wire          rpt_valid;

  peak_unit #(.TREE_WIDTH(TREE_WIDTH)) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .dump_valid (dump_valid),
    .dump_sof   (dump_sof),
    .dump_data  (dump_data),
    .peak_shift (peak_shift),
    .rpt_data   (rpt_data),
    .rpt_valid  (rpt_valid)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // lane buses
  logic        lane_valid [LANES];
  logic        lane_sof [LANES];
  logic [31:0] lane_word [LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = 1'b0;
      lane_sof[lane] = 1'b0;
      lane_word[lane] = '0;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      dump_valid[lane] = lane_valid[lane];
      dump_sof[lane] = lane_sof[lane];
      dump_data[32 * lane +: 32] = lane_word[lane];
    end
  end

  // failures
  int    errors = 0;
  int    case_errors = 0;
  string case_name = "reset";
  string failed_cases [$];

  function automatic void fail(string message);
    errors++;
    case_errors++;
    if (case_errors <= CASE_PRINT_LIMIT)
      $display("BENCH FAIL %s at cycle %0d: %s", case_name, cycle, message);
  endfunction

  // xorshift generator, so a seed repeats on every simulator
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    logic [31:0] span;
    span = 32'(high - low + 1);
    return low + int'(random_word() % span);
  endfunction

  // dump images
  logic [31:0] image [LANES][SLOTS][WORDS];

  // random bits below the shift, which the lane drops
  function automatic logic [31:0] scaled(int value, int shift);
    longint base;
    longint below;
    base = longint'(value) <<< shift;
    below = (shift == 0) ? 0 : longint'(random_word() & ((32'd1 << shift) - 1));
    return 32'(base + below);
  endfunction

  function automatic void fill_image(int lane, int slot, int shift, int magnitude);
    for (int word = 0; word < WORDS; word++)
      image[lane][slot][word] = scaled(random_range(-magnitude, magnitude), shift);
  endfunction

  function automatic void put_words(int lane, int slot, int delay,
                                    logic [31:0] b0_i, logic [31:0] b0_q,
                                    logic [31:0] b1_i, logic [31:0] b1_q);
    image[lane][slot][4 * delay] = b0_i;
    image[lane][slot][4 * delay + 1] = b0_q;
    image[lane][slot][4 * delay + 2] = b1_i;
    image[lane][slot][4 * delay + 3] = b1_q;
  endfunction

  function automatic void put_values(int lane, int slot, int delay, int shift,
                                     int b0_i, int b0_q, int b1_i, int b1_q);
    put_words(lane, slot, delay, scaled(b0_i, shift), scaled(b0_q, shift),
              scaled(b1_i, shift), scaled(b1_q, shift));
  endfunction

  // reference model
  longint model_power [4];
  int     model_delay [4];
  int     model_bin [4];
  int     model_count;
  bit     model_saturated;

  function automatic longint lane_value(logic [31:0] word, int shift);
    longint shifted;
    shifted = longint'(signed'(word)) >>> shift;
    if (shifted > 32767) begin
      model_saturated = 1'b1;
      return 32767;
    end
    if (shifted < -32768) begin
      model_saturated = 1'b1;
      return -32768;
    end
    return shifted;
  endfunction

  function automatic void model_insert(longint power, int delay, int bin);
    int place;
    place = model_count;
    for (int k = 0; k < model_count; k++) begin
      if (model_power[k] < power) begin
        place = k;
        break;
      end
    end
    if (place > 3)
      return;
    for (int k = 3; k > place; k--) begin
      model_power[k] = model_power[k - 1];
      model_delay[k] = model_delay[k - 1];
      model_bin[k] = model_bin[k - 1];
    end
    model_power[place] = power;
    model_delay[place] = delay;
    model_bin[place] = bin;
    if (model_count < 4)
      model_count++;
  endfunction

  function automatic void run_model(int lane, int slot, int shift);
    longint value_i;
    longint value_q;
    longint power [2];
    int bin;
    model_count = 0;
    model_saturated = 1'b0;
    for (int delay = 0; delay < DELAYS; delay++) begin
      for (int b = 0; b < 2; b++) begin
        value_i = lane_value(image[lane][slot][4 * delay + 2 * b], shift);
        value_q = lane_value(image[lane][slot][4 * delay + 2 * b + 1], shift);
        power[b] = value_i * value_i + value_q * value_q;
      end
      bin = (power[1] > power[0]) ? 1 : 0;
      model_insert(power[bin], delay, bin);
    end
  endfunction

  function automatic string model_text();
    string text;
    text = model_saturated ? "sat" : "-";
    for (int k = 0; k < model_count; k++)
      text = {text, $sformatf(" %0d/%0d/%0d", model_power[k], model_delay[k], model_bin[k])};
    return text;
  endfunction

  // hand-worked lists guard the model itself in the directed cases
  function automatic void expect_model(int lane, int slot, string expected);
    run_model(lane, slot, int'(peak_shift));
    if (model_text() != expected)
      fail($sformatf("reference model of lane %0d gives \"%s\", worked by hand \"%s\"",
                     lane, model_text(), expected));
  endfunction

  typedef struct packed {
    logic [REPORT_WORDS-1:0][31:0] words;
    int                            end_cycle;
  } report_t;

  report_t expected [LANES][$];
  int      dump_number [LANES];
  int      dump_end [LANES];
  int      dump_gap = 0;
  int      dumps_sent = 0;
  int      lanes_busy = 0;

  function automatic report_t model_report(int lane, int number);
    report_t report;
    report.words[0] = {8'hC5, 2'(lane), 5'd0, model_saturated, 16'(number)};
    for (int k = 0; k < 4; k++) begin
      report.words[1 + 2 * k] = 32'(model_power[k]);
      report.words[2 + 2 * k] = {15'd0, 1'(model_bin[k]), 7'd0, 9'(model_delay[k])};
    end
    report.end_cycle = 0;
    return report;
  endfunction

  // dump driver, at least dump_gap idle cycles after the lane's previous dump
  task automatic drive_lane(int lane, int idle, int count);
    report_t report;
    repeat (idle) begin
      @(negedge clk);
      lane_word[lane] = random_word();
    end
    for (int slot = 0; slot < count; slot++) begin
      run_model(lane, slot, int'(peak_shift));
      report = model_report(lane, dump_number[lane]);
      dump_number[lane]++;
      dumps_sent++;
      for (int word = 0; word < WORDS; word++) begin
        @(negedge clk);
        while (word == 0 && cycle < dump_end[lane] + dump_gap) begin
          lane_valid[lane] = 1'b0;
          lane_sof[lane] = 1'b0;
          lane_word[lane] = random_word();
          @(negedge clk);
        end
        lane_valid[lane] = 1'b1;
        lane_sof[lane] = (word == 0);
        lane_word[lane] = image[lane][slot][word];
      end
      report.end_cycle = cycle + 1;
      dump_end[lane] = report.end_cycle;
      expected[lane].push_back(report);
    end
    @(negedge clk);
    lane_valid[lane] = 1'b0;
    lane_sof[lane] = 1'b0;
    lane_word[lane] = random_word();
    lanes_busy--;
  endtask

  // idle cycles and dump count per lane, a count of 0 leaves the lane out
  task automatic run_lanes(int idle0, int count0, int idle1, int count1,
                           int idle2, int count2, int idle3, int count3);
    int idle [LANES];
    int count [LANES];
    idle = '{idle0, idle1, idle2, idle3};
    count = '{count0, count1, count2, count3};
    for (int lane = 0; lane < LANES; lane++) begin
      if (count[lane] > 0) begin
        automatic int this_lane = lane;
        automatic int this_idle = idle[lane];
        automatic int this_count = count[lane];
        lanes_busy++;
        fork
          drive_lane(this_lane, this_idle, this_count);
        join_none
      end
    end
    wait (lanes_busy == 0);
  endtask

  task automatic set_shift(int shift);
    repeat (8) @(negedge clk);
    peak_shift = 5'(shift);
    repeat (4) @(negedge clk);
  endtask

  // report monitor
  int      report_word = 0;
  int      report_lane = 0;
  bit      report_stray = 1'b0;
  report_t report_now;
  int      last_served = LANES - 1;
  int      last_dump_end = 0;
  int      last_word_cycle = 0;
  string   served = "";
  int      reports_checked = 0;
  int      reports_queued = 0;
  int      reports_saturated = 0;
  int      peaks_last_delay = 0;
  int      peaks_bin1 = 0;
  int      peaks_tied = 0;
  int      worst_exit = 0;

  function automatic void start_report();
    int lane;
    int other;
    lane = int'(rpt_data[23:22]);
    report_lane = lane;
    report_stray = 1'b0;
    if (expected[lane].size() == 0) begin
      fail($sformatf("report header %08h with no dump of lane %0d outstanding", rpt_data, lane));
      report_stray = 1'b1;
      return;
    end
    report_now = expected[lane][0];
    if (report_now.end_cycle > cycle)
      fail($sformatf("lane %0d report starts before its dump ended", lane));

    // a lane whose dump ended no later than this one's was pending, so it goes first in its turn
    other = (last_served + 1) % LANES;
    while (other != lane) begin
      if (expected[other].size() != 0 && expected[other][0].end_cycle <= report_now.end_cycle)
        fail($sformatf("round robin after lane %0d: lane %0d taken before lane %0d, pending since cycle %0d",
                       last_served, lane, other, expected[other][0].end_cycle));
      other = (other + 1) % LANES;
    end

    // four queued reports leave in 36 cycles, so a pending report follows the last word at once
    if (report_now.end_cycle <= last_dump_end)
      reports_queued++;
    if (report_now.end_cycle <= last_dump_end && cycle != last_word_cycle + 1)
      fail($sformatf("lane %0d report pending since cycle %0d starts %0d cycles after the previous one",
                     lane, report_now.end_cycle, cycle - last_word_cycle - 1));
  endfunction

  function automatic void end_report();
    if (!report_stray) begin
      void'(expected[report_lane].pop_front());
      reports_checked++;
      reports_saturated += report_now.words[0][16];
      for (int k = 0; k < 4; k++) begin
        peaks_last_delay += (report_now.words[2 + 2 * k][8:0] == 9'(DELAYS - 1));
        peaks_bin1 += report_now.words[2 + 2 * k][16];
        if (k > 0)
          peaks_tied += (report_now.words[1 + 2 * k] == report_now.words[2 * k - 1]);
      end
      if (cycle - report_now.end_cycle > worst_exit)
        worst_exit = cycle - report_now.end_cycle;
      last_dump_end = report_now.end_cycle;
    end
    last_word_cycle = cycle;
    last_served = report_lane;
    served = {served, $sformatf("%0d", report_lane)};
  endfunction

  always @(negedge clk) begin
    if (cycle > 0) begin
      if (!rpt_valid) begin
        if (rpt_data != '0)
          fail($sformatf("rpt_data %08h while rpt_valid is low", rpt_data));
        if (report_word != 0) begin
          fail($sformatf("lane %0d report broken off after %0d words", report_lane, report_word));
          report_word = 0;
        end
      end else begin
        if (!rst_n)
          fail("rpt_valid high in reset");
        if (report_word == 0)
          start_report();
        if (!report_stray && rpt_data !== report_now.words[report_word])
          fail($sformatf("lane %0d dump %0d word %0d: got %08h, expected %08h", report_lane,
                         report_now.words[0][15:0], report_word, rpt_data,
                         report_now.words[report_word]));
        report_word++;
        if (report_word == REPORT_WORDS) begin
          end_report();
          report_word = 0;
        end
      end
    end
  end

  function automatic int outstanding();
    int total;
    total = (report_word != 0) ? 1 : 0;
    for (int lane = 0; lane < LANES; lane++)
      total += expected[lane].size();
    return total;
  endfunction

  task automatic wait_reports();
    int limit;
    limit = cycle + 4 * REPORT_WORDS + 64;
    while (outstanding() != 0 && cycle < limit)
      @(negedge clk);
    if (outstanding() != 0) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (expected[lane].size() != 0)
          fail($sformatf("%0d reports of lane %0d never sent", expected[lane].size(), lane));
        expected[lane].delete();
      end
      report_word = 0;
    end
    repeat (2) @(negedge clk);
  endtask

  function automatic void begin_case(string name);
    case_name = name;
    case_errors = 0;
    served = "";
  endfunction

  task automatic end_case(string order);
    wait_reports();
    if (order != "" && served != order)
      fail($sformatf("lanes served in order %s, expected %s", served, order));
    if (served.len() > 16)
      served = $sformatf("%s... (%0d reports)", served.substr(0, 15), served.len());
    $display("case %s: lanes served %s, %0d errors", case_name, served, case_errors);
    if (case_errors != 0)
      failed_cases.push_back(case_name);
  endtask

  // directed cases
  // the design review's case R16 lists powers 700 and 600, which are not sums of two squares,
  // so 725 and 625 stand in
  function automatic void listed_paths(int lane, int slot, int shift);
    fill_image(lane, slot, shift, 7);
    put_values(lane, slot, 100, shift, 30, 0, 3, 4);
    put_values(lane, slot, 200, shift, -5, 0, 20, -20);
    put_values(lane, slot, 300, shift, 25, -10, 1, 1);
    put_values(lane, slot, 400, shift, 0, 0, 7, 24);
  endfunction

  task automatic case_round_robin();
    begin_case("all lanes after reset");
    set_shift(3);
    for (int lane = 0; lane < LANES; lane++) begin
      fill_image(lane, 0, 3, 40);
      put_values(lane, 0, 17 * lane + 3, 3, 200 + lane, 0, 0, 0);
    end
    run_lanes(4, 1, 4, 1, 4, 1, 4, 1);
    end_case("0123");

    begin_case("lane 2 alone");
    fill_image(2, 0, 3, 40);
    run_lanes(0, 0, 0, 0, 4, 1, 0, 0);
    end_case("2");

    begin_case("all lanes after lane 2");
    for (int lane = 0; lane < LANES; lane++)
      fill_image(lane, 0, 3, 60);
    run_lanes(4, 1, 4, 1, 4, 1, 4, 1);
    end_case("3012");

    // lane 1 ends first, and lanes 0, 2 and 3 end while its report is sent
    begin_case("staggered within one report");
    for (int lane = 0; lane < LANES; lane++)
      fill_image(lane, 0, 3, 60);
    run_lanes(5, 1, 4, 1, 7, 1, 9, 1);
    end_case("1230");

    begin_case("staggered beyond one report");
    for (int lane = 0; lane < LANES; lane++)
      fill_image(lane, 0, 3, 60);
    run_lanes(28, 1, 16, 1, 40, 1, 4, 1);
    end_case("3102");
  endtask

  // a lane alone has its report read as early as the formatter can
  task automatic run_each_alone(string name);
    for (int lane = 0; lane < LANES; lane++) begin
      begin_case($sformatf("%s, lane %0d alone", name, lane));
      lanes_busy++;
      drive_lane(lane, 4, 1);
      end_case($sformatf("%0d", lane));
    end
  endtask

  task automatic case_last_delay();
    begin_case("strongest path at the last delay");
    set_shift(4);
    for (int lane = 0; lane < LANES; lane++) begin
      fill_image(lane, 0, 4, 300);
      put_values(lane, 0, 37 + lane, 4, 2000, -900, 10, 10);
      put_values(lane, 0, 260, 4, -5, 5, 1500 + lane, 1500);
      put_values(lane, 0, 480, 4, 2500, 0, 0, 2500);
    end
    put_values(0, 0, DELAYS - 1, 4, 3000, -2000, 0, 0);
    put_values(1, 0, DELAYS - 1, 4, 1, 2, -3000, 2001);
    put_values(2, 0, DELAYS - 1, 4, 30000, 30000, -30000, 30000);
    put_values(3, 0, DELAYS - 1, 4, -32768, -32768, 0, 0);
    expect_model(0, 0, "- 13000000/511/0 6250000/480/0 4810000/37/0 4500000/260/1");
    expect_model(3, 0, "- 2147483648/511/0 6250000/480/0 4810000/40/0 4509009/260/1");
    run_lanes(4, 1, 4, 1, 4, 1, 4, 1);
    end_case("");
    run_each_alone("strongest path at the last delay");

    begin_case("last delay at each place, lanes together");
    set_shift(2);
    for (int lane = 0; lane < LANES; lane++)
      listed_paths(lane, 0, 2);
    put_values(0, 0, DELAYS - 1, 2, 30, 10, 0, 0);
    put_values(1, 0, DELAYS - 1, 2, 0, 0, -29, 3);
    put_values(2, 0, DELAYS - 1, 2, 20, -19, 1, 0);
    put_values(3, 0, DELAYS - 1, 2, 0, 1, 0, -26);
    expect_model(0, 0, "- 1000/511/0 900/100/0 800/200/1 725/300/0");
    expect_model(1, 0, "- 900/100/0 850/511/1 800/200/1 725/300/0");
    expect_model(2, 0, "- 900/100/0 800/200/1 761/511/0 725/300/0");
    expect_model(3, 0, "- 900/100/0 800/200/1 725/300/0 676/511/1");
    run_lanes(4, 1, 4, 1, 4, 1, 4, 1);
    end_case("");
    run_each_alone("last delay at each place");

    begin_case("last delay equal to a listed power, lanes together");
    for (int lane = 0; lane < LANES; lane++)
      listed_paths(lane, 0, 2);
    put_values(0, 0, DELAYS - 1, 2, 0, -30, 0, 0);
    put_values(1, 0, DELAYS - 1, 2, 0, 0, -20, 20);
    put_values(2, 0, DELAYS - 1, 2, 24, 7, 0, 0);
    put_values(3, 0, DELAYS - 1, 2, 0, 0, 25, 1);
    expect_model(0, 0, "- 900/100/0 900/511/0 800/200/1 725/300/0");
    expect_model(1, 0, "- 900/100/0 800/200/1 800/511/1 725/300/0");
    expect_model(2, 0, "- 900/100/0 800/200/1 725/300/0 625/400/1");
    expect_model(3, 0, "- 900/100/0 800/200/1 725/300/0 626/511/1");
    run_lanes(4, 1, 4, 1, 4, 1, 4, 1);
    end_case("");
    run_each_alone("last delay equal to a listed power");

    // list built strongest last, and a lone nonzero power at the last delay
    begin_case("last delay after other insert orders");
    fill_image(0, 0, 2, 7);
    put_values(0, 0, 100, 2, 25, 0, 0, 0);
    put_values(0, 0, 200, 2, 0, 0, 25, 10);
    put_values(0, 0, 300, 2, 20, 20, 0, 0);
    put_values(0, 0, 400, 2, 0, 0, 0, 30);
    put_values(0, 0, DELAYS - 1, 2, 10, 30, 0, 0);
    fill_image(1, 0, 2, 7);
    put_values(1, 0, 300, 2, 30, 0, 0, 0);
    put_values(1, 0, 100, 2, 20, 20, 0, 0);
    put_values(1, 0, 400, 2, 25, 10, 0, 0);
    put_values(1, 0, 200, 2, 25, 0, 0, 0);
    put_values(1, 0, DELAYS - 1, 2, 29, 3, 0, 0);
    fill_image(2, 0, 2, 0);
    put_values(2, 0, DELAYS - 1, 2, 0, 0, 1, -1);
    fill_image(3, 0, 2, 0);
    put_values(3, 0, 0, 2, 3, 0, 0, 0);
    put_values(3, 0, DELAYS - 2, 2, 2, 0, 0, 0);
    put_values(3, 0, DELAYS - 1, 2, 0, 0, 2, 0);
    expect_model(0, 0, "- 1000/511/0 900/400/1 800/300/0 725/200/1");
    expect_model(1, 0, "- 900/300/0 850/511/0 800/100/0 725/400/0");
    expect_model(2, 0, "- 2/511/1 0/0/0 0/1/0 0/2/0");
    expect_model(3, 0, "- 9/0/0 4/510/0 4/511/1 0/1/0");
    run_lanes(4, 1, 4, 1, 4, 1, 4, 1);
    end_case("");
  endtask

  task automatic case_ties();
    begin_case("equal powers and equal bins");
    set_shift(5);
    fill_image(0, 0, 5, 20);
    put_values(0, 0, 3, 5, 36, 2, 0, 0);
    put_values(0, 0, 50, 5, 0, 0, 30, 20);
    put_values(0, 0, 200, 5, -2, 36, 0, 0);
    put_values(0, 0, 400, 5, 0, 0, 20, -30);
    put_values(0, 0, DELAYS - 1, 5, -36, -2, 0, 0);
    fill_image(1, 0, 5, 20);
    put_values(1, 0, 7, 5, 36, 2, -20, 30);
    put_values(1, 0, 9, 5, 5, 35, 15, 32);
    put_values(1, 0, 150, 5, 15, 32, 25, -25);
    put_values(1, 0, 300, 5, 35, 5, -25, 25);
    put_values(1, 0, DELAYS - 1, 5, 30, -20, 20, 30);
    fill_image(2, 0, 5, 0);
    for (int delay = 0; delay < DELAYS; delay++)
      put_values(2, 0, delay, 5, -12, 5, 13, 0);
    fill_image(3, 0, 5, 0);
    for (int delay = 0; delay < DELAYS; delay++)
      put_values(3, 0, delay, 5, delay % 3, 0, 0, (delay + 1) % 3);
    expect_model(0, 0, "- 1300/3/0 1300/50/1 1300/200/0 1300/400/1");
    expect_model(1, 0, "- 1300/7/0 1300/511/0 1250/9/0 1250/150/1");
    expect_model(2, 0, "- 169/0/0 169/1/0 169/2/0 169/3/0");
    expect_model(3, 0, "- 4/1/1 4/2/0 4/4/1 4/5/0");
    run_lanes(4, 1, 4, 1, 4, 1, 4, 1);
    end_case("");
  endtask

  task automatic case_few_entries();
    begin_case("fewer than four nonzero powers");
    set_shift(16);
    for (int lane = 0; lane < LANES; lane++)
      fill_image(lane, 0, 16, 0);
    put_values(0, 0, 300, 16, 7, 1, 0, 0);
    put_values(0, 0, 0, 16, 0, 0, 4, -2);
    put_words(1, 0, 200, 32'd0, 32'd65535, 32'hFFFF_FFFF, 32'd0);
    put_values(3, 0, 10, 16, 1, 1, 0, 0);
    put_values(3, 0, 20, 16, 0, 0, -1, 0);
    put_values(3, 0, DELAYS - 1, 16, 0, 0, -2, -1);
    expect_model(0, 0, "- 50/300/0 20/0/1 0/1/0 0/2/0");
    expect_model(1, 0, "- 1/200/1 0/0/0 0/1/0 0/2/0");
    expect_model(2, 0, "- 0/0/0 0/1/0 0/2/0 0/3/0");
    expect_model(3, 0, "- 5/511/1 2/10/0 1/20/1 0/0/0");
    run_lanes(4, 1, 4, 1, 4, 1, 4, 1);
    end_case("");

    begin_case("all-zero dump");
    set_shift(0);
    for (int word = 0; word < WORDS; word++)
      image[2][0][word] = '0;
    expect_model(2, 0, "- 0/0/0 0/1/0 0/2/0 0/3/0");
    run_lanes(0, 0, 0, 0, 4, 1, 0, 0);
    end_case("2");
  endtask

  // the largest and smallest accumulators that do not saturate at a shift, and one past each
  task automatic case_saturation(int shift);
    longint top;
    longint bottom;
    bit     over_fits;
    longint over;
    longint under;
    begin_case($sformatf("saturation at shift %0d", shift));
    set_shift(shift);
    top = (longint'(32767) <<< shift) + (longint'(1) <<< shift) - 1;
    bottom = -(longint'(32768) <<< shift);
    over_fits = (shift < 16);
    over = over_fits ? (longint'(32768) <<< shift) : top;
    under = over_fits ? bottom - 1 : bottom;
    for (int lane = 0; lane < LANES; lane++)
      fill_image(lane, 0, shift, 50);

    put_words(0, 0, 5, 32'(top), 32'(bottom), 32'(0), 32'(0));
    put_words(0, 0, DELAYS - 1, 32'(0), 32'(0), 32'(bottom), 32'(top));
    put_words(0, 0, 77, 32'(bottom), 32'(bottom), 32'(top), 32'(top));
    put_words(0, 0, 300, 32'(0), 32'(0), 32'(top), 32'(top));
    put_words(1, 0, 0, 32'(over), 32'(0), 32'(0), 32'(0));
    put_words(2, 0, DELAYS - 1, 32'(0), 32'(0), 32'(0), 32'(under));
    put_words(3, 0, 250, 32'(0), 32'(over), 32'(top), 32'(top));
    put_words(3, 0, 251, 32'(bottom), 32'(under), 32'(0), 32'(0));

    expect_model(0, 0, "- 2147483648/77/0 2147418113/5/0 2147418113/511/1 2147352578/300/1");
    for (int lane = 1; lane < LANES; lane++) begin
      run_model(lane, 0, shift);
      if (model_saturated != over_fits)
        fail($sformatf("reference model flag %0d on lane %0d", model_saturated, lane));
    end
    run_lanes(4, 1, 4, 1, 4, 1, 4, 1);
    end_case("");
  endtask

  // a gap of 0 starts each dump 256 * TREE_WIDTH clk_core cycles after the previous one began;
  // BLOCK_GAP is the least gap that a partition can leave, one block between two dumps
  task automatic case_back_to_back(int gap);
    dump_gap = gap;
    begin_case($sformatf("lane 1 dumps %0d cycles apart", gap));
    set_shift(6);
    for (int slot = 0; slot < SLOTS; slot++)
      fill_image(1, slot, 6, 500);
    put_words(1, 0, DELAYS - 1, scaled(9000, 6), scaled(9000, 6), 32'h8000_0000, 32'd0);
    put_values(1, 1, 0, 6, 0, 0, -9000, 9100);
    put_values(1, 1, DELAYS - 1, 6, 8000, 0, 0, 0);
    put_values(1, 2, 1, 6, 20000, 0, 0, 0);
    run_lanes(0, 0, 4, 3, 0, 0, 0, 0);
    end_case("111");

    // the last lane's first report leaves while its second dump is under way
    begin_case($sformatf("every lane dumps %0d cycles apart", gap));
    for (int lane = 0; lane < LANES; lane++) begin
      fill_image(lane, 0, 6, 500);
      fill_image(lane, 1, 6, 500);
      put_words(lane, 0, DELAYS - 1, scaled(9000 + lane, 6), 32'd0, 32'h7FFF_FFFF, 32'd0);
      put_values(lane, 1, 0, 6, 0, 12000, 0, 0);
      put_values(lane, 1, 1, 6, 0, 0, 11000, 0);
      put_values(lane, 1, 2, 6, 10000, 0, 0, 0);
      put_values(lane, 1, 3, 6, 9500, 0, 0, 0);
    end
    run_lanes(4, 2, 4, 2, 4, 2, 4, 2);
    end_case("23012301");

    begin_case($sformatf("staggered lanes dump %0d cycles apart", gap));
    for (int lane = 0; lane < LANES; lane++) begin
      fill_image(lane, 0, 6, 2000);
      fill_image(lane, 1, 6, 2000);
      put_values(lane, 0, DELAYS - 1, 6, -20000, 0, 0, 0);
    end
    run_lanes(9, 2, 4, 2, 13, 2, 6, 2);
    end_case("");
  endtask

  // random dumps
  function automatic void random_image(int lane, int slot, int shift);
    int mode;
    int peaks;
    int delay;
    int value_i;
    int value_q;
    mode = random_range(0, 5);
    case (mode)
      0: fill_image(lane, slot, shift, random_range(0, 6));
      1, 2: begin
        fill_image(lane, slot, shift, random_range(0, 400));
        peaks = random_range(1, 8);
        for (int peak = 0; peak < peaks; peak++) begin
          case (random_range(0, 4))
            0: delay = DELAYS - 1;
            1: delay = random_range(DELAYS - 8, DELAYS - 1);
            2: delay = random_range(0, 3);
            default: delay = random_range(0, DELAYS - 1);
          endcase
          value_i = random_range(-32768, 32767);
          value_q = random_range(-32768, 32767);
          if (random_range(0, 1) == 0)
            put_values(lane, slot, delay, shift, value_i, value_q, random_range(-99, 99), 0);
          else
            put_values(lane, slot, delay, shift, 0, random_range(-99, 99), value_q, -value_i);
          if (random_range(0, 2) == 0)
            put_values(lane, slot, random_range(0, DELAYS - 1), shift, -value_q, value_i, 0, 0);
        end
      end
      3: begin
        for (int word = 0; word < WORDS; word++)
          image[lane][slot][word] = random_word();
      end
      4: begin
        for (int word = 0; word < WORDS; word++) begin
          value_i = (random_range(0, 1) == 0) ? random_range(32760, 32767) : random_range(-32768, -32761);
          image[lane][slot][word] = scaled(value_i, shift);
          if (shift < 16 && random_range(0, 4095) == 0)
            image[lane][slot][word] = 32'((longint'(value_i < 0 ? -32769 : 32768) <<< shift));
        end
      end
      default: begin
        fill_image(lane, slot, shift, 0);
        peaks = random_range(0, 3);
        for (int peak = 0; peak < peaks; peak++)
          put_values(lane, slot, random_range(0, DELAYS - 1), shift,
                     random_range(-3, 3), random_range(-3, 3), random_range(-3, 3), 0);
      end
    endcase
  endfunction

  task automatic case_random(int seed);
    int shift;
    int idle [LANES];
    int count [LANES];
    begin_case($sformatf("random, seed %0d", seed));
    dump_gap = BLOCK_GAP;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    void'(random_word());
    shift = random_range(0, 16);
    set_shift(shift);
    for (int round = 0; round < RANDOM_ROUNDS; round++) begin
      if (random_range(0, 3) == 0) begin
        shift = random_range(0, 16);
        set_shift(shift);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        count[lane] = (random_range(0, 4) == 0) ? 0 : random_range(1, 2);
        idle[lane] = (random_range(0, 2) == 0) ? 0 : random_range(0, 40);
        for (int slot = 0; slot < count[lane]; slot++)
          random_image(lane, slot, shift);
      end
      run_lanes(idle[0], count[0], idle[1], count[1], idle[2], count[2], idle[3], count[3]);
    end
    end_case("");
  endtask

  initial begin
    fork
      begin
        #(WATCHDOG_NS);
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL");
        $finish;
      end
    join_none
  end

  always @(negedge clk) begin
    if (errors > ERROR_LIMIT) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  end

  int saturation_shifts [7] = '{0, 1, 4, 8, 13, 15, 16};

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int lane = 0; lane < LANES; lane++) begin
      dump_number[lane] = 0;
      dump_end[lane] = -BLOCK_GAP;
    end
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Dumps with no gap, which no partition can send, are a run of their own: both the released
    // lane and this one lose part of the first report there.
    if ($test$plusargs("back_to_back")) begin
      case_back_to_back(0);
    end else begin
      case_round_robin();
      case_last_delay();
      case_ties();
      case_few_entries();
      foreach (saturation_shifts[index])
        case_saturation(saturation_shifts[index]);
      case_back_to_back(BLOCK_GAP);
      case_random(seed);
    end

    $display("dumps %0d, reports checked %0d, last report word at most %0d cycles after its dump",
             dumps_sent, reports_checked, worst_exit);
    $display("reports queued %0d, saturated %0d; peaks at the last delay %0d, in bin 1 %0d, tied %0d",
             reports_queued, reports_saturated, peaks_last_delay, peaks_bin1, peaks_tied);
    foreach (failed_cases[index])
      $display("failed case: %s", failed_cases[index]);
    if (errors == 0 && reports_checked == dumps_sent)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, %0d of %0d reports checked", errors, reports_checked, dumps_sent);
    $finish;
  end

endmodule
