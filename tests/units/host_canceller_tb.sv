`timescale 1ns/1ps

module host_canceller_tb;

  localparam real PERIOD = 17.361;
  localparam int LONG_RUN_SAMPLES = 100_000;
  localparam int SHOWN_ERRORS = 20;
  localparam logic [31:0] RESET_PRESET = 32'h0000_4000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [11:0] rx_i = '0;
  logic [11:0] rx_q = '0;
  logic [11:0] host_i = '0;
  logic [11:0] host_q = '0;
  logic        toggle = 1'b0;
  logic [10:0] gain_ctrl = {4'd2, 5'd16, 2'd0};
  logic [31:0] gain_preset = RESET_PRESET;
  wire  [3:0]  xing_res_i;
  wire  [3:0]  xing_res_q;
  wire         xing_res_toggle;
  wire  [15:0] xing_gain_i;
  wire  [15:0] xing_gain_q;
  wire  [27:0] xing_res_power;
  wire  [15:0] xing_res_windows;

  host_canceller dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .rx_i            (rx_i),
    .rx_q            (rx_q),
    .host_i          (host_i),
    .host_q          (host_q),
    .toggle          (toggle),
    .gain_ctrl       (gain_ctrl),
    .gain_preset     (gain_preset),
    .xing_res_i      (xing_res_i),
    .xing_res_q      (xing_res_q),
    .xing_res_toggle (xing_res_toggle),
    .xing_gain_i     (xing_gain_i),
    .xing_gain_q     (xing_gain_q),
    .xing_res_power  (xing_res_power),
    .xing_res_windows(xing_res_windows)
  );

  always #(PERIOD / 2) clk = ~clk;

  // GAIN_CTRL as the register hub forwards it: MODE 1:0, LMS_SHIFT 6:2, QSHIFT 10:7
  function automatic logic [10:0] control(int mode, int lms_shift, int qshift);
    return {4'(qshift), 5'(lms_shift), 2'(mode)};
  endfunction

  // reference arithmetic

  function automatic longint host_estimate(longint product);
    return (product + 8192) >>> 14;
  endfunction

  function automatic longint residual_i_of(longint g_i, longint g_q, longint h_i, longint h_q, longint rx);
    return rx - host_estimate(g_i * h_i - g_q * h_q);
  endfunction

  function automatic longint residual_q_of(longint g_i, longint g_q, longint h_i, longint h_q, longint rx);
    return rx - host_estimate(g_i * h_q + g_q * h_i);
  endfunction

  function automatic int quantize(longint residual, int qshift);
    longint shifted;
    shifted = residual >>> qshift;
    return shifted > 7 ? 7 : shifted < -8 ? -8 : int'(shifted);
  endfunction

  function automatic longint gain_step(longint product, int lms_shift);
    if (lms_shift == 0)
      return product <<< 16;
    return ((product <<< 16) + (longint'(1) <<< (lms_shift - 1))) >>> lms_shift;
  endfunction

  function automatic longint saturate32(longint value);
    if (value > 64'sd2147483647)
      return 64'sd2147483647;
    if (value < -64'sd2147483648)
      return -64'sd2147483648;
    return value;
  endfunction

  function automatic longint signed12(logic [11:0] value);
    return longint'(signed'(value));
  endfunction

  function automatic longint half_i(logic [31:0] value);
    return longint'(signed'(value[15:0]));
  endfunction

  function automatic longint half_q(logic [31:0] value);
    return longint'(signed'(value[31:16]));
  endfunction

  function automatic longint gain_of(longint accumulator);
    return accumulator >>> 16;
  endfunction

  // reference model, one clk_div2 edge at a time

  logic [10:0] model_ctrl;
  logic [31:0] model_preset;
  logic        model_cap_toggle;
  logic [11:0] model_cap_rx_i;
  logic [11:0] model_cap_rx_q;
  logic [11:0] model_cap_host_i;
  logic [11:0] model_cap_host_q;
  logic        model_seen;
  logic        model_step1;
  logic        model_step2;
  logic        model_step3;
  logic        model_step4;
  longint      model_rx_i;
  longint      model_rx_q;
  longint      model_h_i;
  longint      model_h_q;
  longint      model_e_i;
  longint      model_e_q;
  longint      model_u_i;
  longint      model_u_q;
  longint      model_delta_i;
  longint      model_delta_q;
  longint      model_acc_i;
  longint      model_acc_q;
  logic [3:0]  model_res_i;
  logic [3:0]  model_res_q;
  logic        model_res_toggle;
  logic        model_res_valid;
  longint      model_power_sum;
  int          model_window_count;
  longint      model_power;
  longint      model_res_power;
  int          model_res_windows;
  logic        model_landed;
  int          model_residuals;
  int          model_lost;
  int          model_gain_saturations;
  int          model_level_saturations;
  int          model_windows_seen;
  int          model_range_errors;

  always @(posedge clk or negedge rst_n) begin
    int mode;
    int lms_shift;
    int qshift;
    longint gain_i;
    longint gain_q;
    longint next_acc_i;
    longint next_acc_q;
    logic step1;

    if (!rst_n) begin
      model_ctrl = gain_ctrl;
      model_preset = gain_preset;
      model_cap_toggle = 1'b0;
      model_cap_rx_i = '0;
      model_cap_rx_q = '0;
      model_cap_host_i = '0;
      model_cap_host_q = '0;
      model_seen = 1'b0;
      model_step1 = 1'b0;
      model_step2 = 1'b0;
      model_step3 = 1'b0;
      model_step4 = 1'b0;
      model_acc_i = 0;
      model_acc_q = 0;
      model_res_i = '0;
      model_res_q = '0;
      model_res_toggle = 1'b0;
      model_res_valid = 1'b0;
      model_power_sum = 0;
      model_window_count = 0;
      model_res_power = 0;
      model_res_windows = 0;
      model_landed = 1'b0;
    end else begin
      mode = int'(model_ctrl[1:0]);
      lms_shift = int'(model_ctrl[6:2]);
      qshift = int'(model_ctrl[10:7]);
      gain_i = gain_of(model_acc_i);
      gain_q = gain_of(model_acc_q);

      // step 5 and preset
      // The toggle is captured at edge 0 and step k runs at edge k, so the gain and the power land at
      // edge 5. A GAIN_CTRL write reaches its copy one edge later, so this update takes MODE written
      // before edge 4 and LMS_SHIFT written before edge 3.
      next_acc_i = model_acc_i;
      next_acc_q = model_acc_q;
      model_landed = model_step4;
      if (mode == 2) begin
        next_acc_i = longint'(signed'(model_preset[15:0])) <<< 16;
        next_acc_q = longint'(signed'(model_preset[31:16])) <<< 16;
      end else if (model_step4 && mode == 0) begin
        next_acc_i = saturate32(model_acc_i + model_delta_i);
        next_acc_q = saturate32(model_acc_q + model_delta_q);
        if (next_acc_i != model_acc_i + model_delta_i || next_acc_q != model_acc_q + model_delta_q)
          model_gain_saturations++;
      end
      if (model_step4) begin
        model_power_sum += model_power;
        model_window_count++;
        if (model_window_count == 1024) begin
          model_res_power = model_power_sum >>> 10;
          model_res_windows = (model_res_windows + 1) % 65536;
          model_windows_seen++;
          model_power_sum = 0;
          model_window_count = 0;
        end
      end

      // step 4
      if (model_step3) begin
        model_delta_i = gain_step(model_u_i, lms_shift);
        model_delta_q = gain_step(model_u_q, lms_shift);
        model_power = model_e_i * model_e_i + model_e_q * model_e_q;
      end

      // step 3
      if (model_step2) begin
        model_u_i = model_e_i * model_h_i + model_e_q * model_h_q;
        model_u_q = model_e_q * model_h_i - model_e_i * model_h_q;
      end

      // step 2
      if (model_step1) begin
        model_e_i = residual_i_of(gain_i, gain_q, model_h_i, model_h_q, model_rx_i);
        model_e_q = residual_q_of(gain_i, gain_q, model_h_i, model_h_q, model_rx_q);
        if (model_e_i < -16384 || model_e_i > 16383 || model_e_q < -16384 || model_e_q > 16383)
          model_range_errors++;
        model_res_i = 4'(quantize(model_e_i, qshift));
        model_res_q = 4'(quantize(model_e_q, qshift));
        if (quantize(model_e_i, qshift) != int'(model_e_i >>> qshift))
          model_level_saturations++;
        if (quantize(model_e_q, qshift) != int'(model_e_q >>> qshift))
          model_level_saturations++;
        model_res_toggle = ~model_res_toggle;
        model_res_valid = 1'b1;
        model_residuals++;
      end

      // step 1
      step1 = model_cap_toggle != model_seen;
      if (step1) begin
        model_rx_i = signed12(model_cap_rx_i);
        model_rx_q = signed12(model_cap_rx_q);
        model_h_i = signed12(model_cap_host_i);
        model_h_q = signed12(model_cap_host_q);
        model_seen = model_cap_toggle;
      end

      // capture and settings copies
      model_cap_toggle = toggle;
      model_cap_rx_i = rx_i;
      model_cap_rx_q = rx_q;
      model_cap_host_i = host_i;
      model_cap_host_q = host_q;
      model_ctrl = gain_ctrl;
      model_preset = gain_preset;

      model_acc_i = next_acc_i;
      model_acc_q = next_acc_q;
      model_step4 = model_step3;
      model_step3 = model_step2;
      model_step2 = model_step1;
      model_step1 = step1;
    end
  end

  // comparison, half a cycle after each edge

  int errors = 0;
  int residual_checks = 0;
  int cycle_checks = 0;
  int landings = 0;
  logic previous_res_toggle = 1'b0;
  logic [3:0] last_res_i;
  logic [3:0] last_res_q;
  logic [31:0] landed_gain;

  task automatic report_error(string what);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("%0t mismatch %s", $time, what);
  endtask

  always @(negedge clk) begin
    if (rst_n) begin
      cycle_checks++;
      if (xing_res_toggle !== model_res_toggle)
        report_error($sformatf("xing_res_toggle %b, model %b", xing_res_toggle, model_res_toggle));
      if (model_res_valid && (xing_res_i !== model_res_i || xing_res_q !== model_res_q))
        report_error($sformatf("residual %0d %0d, model %0d %0d (e %0d %0d)", $signed(xing_res_i),
                               $signed(xing_res_q), $signed(model_res_i), $signed(model_res_q), model_e_i,
                               model_e_q));
      if (xing_res_toggle !== previous_res_toggle) begin
        residual_checks++;
        last_res_i = xing_res_i;
        last_res_q = xing_res_q;
      end
      previous_res_toggle = xing_res_toggle;
      if (model_landed) begin
        landings++;
        landed_gain = {xing_gain_q, xing_gain_i};
      end
      if (longint'(signed'(xing_gain_i)) != gain_of(model_acc_i)
          || longint'(signed'(xing_gain_q)) != gain_of(model_acc_q))
        report_error($sformatf("gain %0d %0d, model %0d %0d", $signed(xing_gain_i), $signed(xing_gain_q),
                               gain_of(model_acc_i), gain_of(model_acc_q)));
      if (longint'(xing_res_power) != model_res_power)
        report_error($sformatf("res_power %0d, model %0d", xing_res_power, model_res_power));
      if (int'(xing_res_windows) != model_res_windows)
        report_error($sformatf("res_windows %0d, model %0d", xing_res_windows, model_res_windows));
    end else begin
      previous_res_toggle = 1'b0;
    end
  end

  // stimulus

  longint unsigned random_state;

  function automatic longint unsigned next_random();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (longint'(high) - longint'(low) + 1));
  endfunction

  function automatic longint random_value(int low, int high);
    return longint'(random_range(low, high));
  endfunction

  function automatic longint clamp12(longint value);
    return value > 2047 ? 2047 : value < -2048 ? -2048 : value;
  endfunction

  int mode_now = 0;
  int lms_now = 16;
  int qshift_now = 2;
  int samples_sent = 0;

  // every task starts and ends just after a falling edge, where the bench changes its inputs
  task automatic write_settings(int mode, int lms_shift, int qshift);
    mode_now = mode;
    lms_now = lms_shift;
    qshift_now = qshift;
    gain_ctrl = control(mode, lms_shift, qshift);
    repeat (3) @(negedge clk);
  endtask

  task automatic write_preset(int preset_i, int preset_q);
    gain_preset = {16'(preset_q), 16'(preset_i)};
    repeat (3) @(negedge clk);
  endtask

  // one sample, with optional writes of QSHIFT, GAIN_PRESET, or MODE and LMS_SHIFT a given number of
  // cycles after it
  task automatic send(longint sample_rx_i, longint sample_rx_q, longint sample_h_i, longint sample_h_q, int gap,
                      int qshift_phase = -1, int new_qshift = 0,
                      int preset_phase = -1, logic [31:0] new_preset = '0,
                      int control_phase = -1, int new_mode = 0, int new_lms_shift = 0);
    rx_i = 12'(sample_rx_i);
    rx_q = 12'(sample_rx_q);
    host_i = 12'(sample_h_i);
    host_q = 12'(sample_h_q);
    toggle = ~toggle;
    samples_sent++;
    for (int phase = 0; phase < gap; phase++) begin
      if (phase == qshift_phase) begin
        qshift_now = new_qshift;
        gain_ctrl = control(mode_now, lms_now, new_qshift);
      end
      if (phase == preset_phase)
        gain_preset = new_preset;
      if (phase == control_phase) begin
        mode_now = new_mode;
        lms_now = new_lms_shift;
        gain_ctrl = control(new_mode, new_lms_shift, qshift_now);
      end
      @(negedge clk);
    end
  endtask

  function automatic int random_gap();
    case (next_random() % 8)
      0, 1, 2: return 8;
      3, 4: return random_range(9, 12);
      5, 6: return random_range(13, 24);
      default: return random_range(25, 60);
    endcase
  endfunction

  // host of random amplitude and phase, received as gain times host plus noise
  task automatic send_adaptive(longint true_i, longint true_q, int amplitude, int noise, int gap);
    longint h_i;
    longint h_q;
    longint mix_i;
    longint mix_q;
    h_i = random_value(-amplitude, amplitude);
    h_q = random_value(-amplitude, amplitude);
    mix_i = (true_i * h_i - true_q * h_q) >>> 14;
    mix_q = (true_i * h_q + true_q * h_i) >>> 14;
    send(clamp12(mix_i + longint'(random_range(-noise, noise))), clamp12(mix_q + longint'(random_range(-noise, noise))),
         h_i, h_q, gap);
  endtask

  // gain after one update from g with a zero fraction
  function automatic logic [31:0] updated_gain(longint g_i, longint g_q, longint h_i, longint h_q, longint sample_rx_i,
                                               longint sample_rx_q, int lms_shift);
    longint e_i;
    longint e_q;
    longint acc_i;
    longint acc_q;
    e_i = residual_i_of(g_i, g_q, h_i, h_q, sample_rx_i);
    e_q = residual_q_of(g_i, g_q, h_i, h_q, sample_rx_q);
    acc_i = saturate32((g_i <<< 16) + gain_step(e_i * h_i + e_q * h_q, lms_shift));
    acc_q = saturate32((g_q <<< 16) + gain_step(e_q * h_i - e_i * h_q, lms_shift));
    return {16'(gain_of(acc_q)), 16'(gain_of(acc_i))};
  endfunction

  task automatic send_random(int gap);
    send(random_value(-2048, 2047), random_value(-2048, 2047), random_value(-2048, 2047),
         random_value(-2048, 2047), gap);
  endtask

  // the input stage and the register hub share the reset, so the toggle and the settings return to theirs
  task automatic reset_pulse(int cycles);
    #(PERIOD * 0.37);
    if (model_step1 || toggle != model_seen)
      model_lost++;
    rst_n = 1'b0;
    toggle = 1'b0;
    gain_ctrl = {4'd2, 5'd16, 2'd0};
    gain_preset = RESET_PRESET;
    mode_now = 0;
    lms_now = 16;
    qshift_now = 2;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // directed checks that the model cannot make for itself

  int direct_errors = 0;

  task automatic expect_gain(longint expected_i, longint expected_q, string what);
    if (longint'(signed'(xing_gain_i)) != expected_i || longint'(signed'(xing_gain_q)) != expected_q) begin
      direct_errors++;
      $display("%0t %s: gain %0d %0d, expected %0d %0d", $time, what, $signed(xing_gain_i),
               $signed(xing_gain_q), expected_i, expected_q);
    end
  endtask

  task automatic expect_level(int expected_i, int expected_q, string what);
    if (int'($signed(last_res_i)) != expected_i || int'($signed(last_res_q)) != expected_q) begin
      direct_errors++;
      $display("%0t %s: residual %0d %0d, expected %0d %0d", $time, what, $signed(last_res_i),
               $signed(last_res_q), expected_i, expected_q);
    end
  endtask

  int section_samples = 0;
  int section_errors = 0;

  task automatic end_section(string name);
    $display("%s: %0d samples, %0d mismatches", name, samples_sent - section_samples,
             errors + direct_errors - section_errors);
    section_samples = samples_sent;
    section_errors = errors + direct_errors;
  endtask

  initial begin
    #100_000_000;
    $display("watchdog: simulation time limit reached");
    $display("BENCH FAIL");
    $finish;
  end

  int qshift_pairs[8][2] = '{'{4, 2}, '{2, 4}, '{0, 14}, '{14, 0}, '{11, 3}, '{3, 11}, '{7, 8}, '{13, 12}};
  int presets[8][2] = '{'{16384, 0}, '{8192, 0}, '{-32768, -32768}, '{32767, 32767},
                        '{-1, 1}, '{4660, -9029}, '{0, 0}, '{-12000, 20000}};
  int phase_new[8];
  int phase_old[8];
  int phase_other[8];
  int preset_phase_new[8];
  int preset_phase_old[8];
  int lms_pairs[8][2] = '{'{16, 12}, '{12, 16}, '{15, 14}, '{8, 20}, '{0, 31}, '{31, 0}, '{4, 3}, '{24, 17}};
  int lms_phase_new[12];
  int lms_phase_old[12];
  int lms_phase_other[12];
  int mode_changes[5][2] = '{'{0, 1}, '{0, 3}, '{1, 0}, '{3, 0}, '{0, 2}};
  int mode_phase_new[5][12];
  int mode_phase_old[5][12];
  int mode_phase_other[5][12];

  initial begin
    longint unsigned seed;
    longint adapted_i;
    longint adapted_q;
    longint gain_i;
    longint gain_q;
    longint e_i;
    longint e_q;
    longint h_i;
    longint h_q;
    longint sample_rx_i;
    longint sample_rx_q;
    int old_shift;
    int new_shift;
    int old_level_i;
    int old_level_q;
    int new_level_i;
    int new_level_q;
    int reset_at;
    int reset_late_at;
    int first_kind;
    int attempts;
    logic [31:0] old_preset;
    logic [31:0] new_preset;
    logic [31:0] old_gain;
    logic [31:0] new_gain;
    logic [31:0] held_gain;
    logic [31:0] preset_gain;
    logic [31:0] expected_new;
    logic [31:0] expected_old;
    int old_mode;
    int new_mode;
    int step_shift;
    int landings_before;

    if (!$value$plusargs("seed=%d", seed))
      seed = 64'd7_351_902;
    random_state = (seed << 1) | 64'd1;
    $display("seed %0d", seed);

    // reset values
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    expect_gain(0, 0, "after reset");
    if (xing_res_toggle !== 1'b0 || xing_res_power !== '0 || xing_res_windows !== '0) begin
      direct_errors++;
      $display("after reset: res_toggle %b res_power %0d res_windows %0d", xing_res_toggle, xing_res_power,
               xing_res_windows);
    end

    end_section("reset values");

    // preset 0x4000 entered from an adapted g = (0x2000, 0): rx = h = (1000, 0) must leave no residual
    write_preset(8192, 0);
    write_settings(2, 16, 2);
    write_settings(0, 16, 2);
    for (int i = 0; i < 20; i++)
      send(500, 0, 1000, 0, 10);
    expect_gain(8192, 0, "adapt at a zero residual");
    write_preset(16384, 0);
    write_settings(2, 16, 2);
    for (int i = 0; i < 20; i++) begin
      send(1000, 0, 1000, 0, 10);
      expect_level(0, 0, "preset 0x4000 after 0x2000");
    end

    end_section("preset from g = 0x2000");

    // adapt to a nonzero gain, then freeze, adapt again and preset from there
    write_settings(0, 12, 4);
    for (int i = 0; i < 1500; i++)
      send_adaptive(11469, -6554, random_range(300, 2000), 3, random_gap());
    send_adaptive(11469, -6554, 1000, 3, 12);
    adapted_i = longint'(signed'(xing_gain_i));
    adapted_q = longint'(signed'(xing_gain_q));
    $display("adapted gain %0d %0d (target 11469 -6554)", adapted_i, adapted_q);
    if (adapted_i == 0 && adapted_q == 0) begin
      direct_errors++;
      $display("adaptation left the gain at zero");
    end
    write_settings(1, 12, 4);
    for (int i = 0; i < 200; i++)
      send_random(random_gap());
    expect_gain(adapted_i, adapted_q, "freeze, MODE 1");
    write_settings(3, 12, 4);
    for (int i = 0; i < 100; i++)
      send_adaptive(-8000, 3000, random_range(300, 2000), 20, random_gap());
    expect_gain(adapted_i, adapted_q, "freeze, MODE 3");
    write_settings(0, 10, 3);
    for (int i = 0; i < 300; i++)
      send_adaptive(-8000, 3000, random_range(300, 2000), 3, random_gap());
    send_adaptive(-8000, 3000, 1000, 3, 12);
    write_preset(16384, 0);
    write_settings(2, 10, 3);
    expect_gain(16384, 0, "preset from an adapted gain");
    for (int i = 0; i < 100; i++)
      send_adaptive(-8000, 3000, random_range(300, 2000), 3, random_gap());

    end_section("adapt, freeze and preset");

    // GAIN_PRESET rewritten in preset mode
    foreach (presets[p]) begin
      write_preset(presets[p][0], presets[p][1]);
      expect_gain(longint'(presets[p][0]), longint'(presets[p][1]), "GAIN_PRESET rewritten in preset mode");
      for (int i = 0; i < 30; i++)
        send_random(random_gap());
    end

    end_section("GAIN_PRESET rewrites");

    // GAIN_PRESET rewritten at each phase of a sample
    for (int phase = 0; phase < 8; phase++) begin
      for (int repeat_index = 0; repeat_index < 8; repeat_index++) begin
        old_preset = {16'(random_range(-32768, 32767)), 16'(random_range(-32768, 32767))};
        gain_preset = old_preset;
        repeat (3) @(negedge clk);
        do begin
          new_preset = {16'(random_range(-32768, 32767)), 16'(random_range(-32768, 32767))};
          h_i = random_value(-2048, 2047);
          h_q = random_value(-2048, 2047);
          sample_rx_i = random_value(-2048, 2047);
          sample_rx_q = random_value(-2048, 2047);
          e_i = residual_i_of(half_i(old_preset), half_q(old_preset), h_i, h_q, sample_rx_i);
          e_q = residual_q_of(half_i(old_preset), half_q(old_preset), h_i, h_q, sample_rx_q);
          old_level_i = quantize(e_i, qshift_now);
          old_level_q = quantize(e_q, qshift_now);
          e_i = residual_i_of(half_i(new_preset), half_q(new_preset), h_i, h_q, sample_rx_i);
          e_q = residual_q_of(half_i(new_preset), half_q(new_preset), h_i, h_q, sample_rx_q);
          new_level_i = quantize(e_i, qshift_now);
          new_level_q = quantize(e_q, qshift_now);
        end while (old_level_i == new_level_i && old_level_q == new_level_q);
        send(sample_rx_i, sample_rx_q, h_i, h_q, 12, -1, 0, phase, new_preset);
        if (int'($signed(last_res_i)) == new_level_i && int'($signed(last_res_q)) == new_level_q)
          preset_phase_new[phase]++;
        else if (int'($signed(last_res_i)) == old_level_i && int'($signed(last_res_q)) == old_level_q)
          preset_phase_old[phase]++;
      end
    end

    end_section("GAIN_PRESET phases");

    // adapt again from a preset gain
    write_settings(0, 11, 5);
    for (int i = 0; i < 500; i++)
      send_adaptive(5000, 9000, random_range(300, 2000), 5, random_gap());

    end_section("adapt from preset");

    // QSHIFT written at each phase of a sample; residuals picked so that both shifts give other levels
    for (int phase = 0; phase < 8; phase++) begin
      foreach (qshift_pairs[pair]) begin
        for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
          old_shift = qshift_pairs[pair][0];
          new_shift = qshift_pairs[pair][1];
          attempts = 0;
          do begin
            gain_i = repeat_index % 2 == 0 ? -32768 : random_value(-32768, 32767);
            gain_q = repeat_index % 2 == 0 ? -32768 : random_value(-32768, 32767);
            h_i = random_value(-2048, 2047);
            h_q = random_value(-2048, 2047);
            sample_rx_i = random_value(-2048, 2047);
            sample_rx_q = random_value(-2048, 2047);
            e_i = residual_i_of(gain_i, gain_q, h_i, h_q, sample_rx_i);
            e_q = residual_q_of(gain_i, gain_q, h_i, h_q, sample_rx_q);
            old_level_i = quantize(e_i, old_shift);
            old_level_q = quantize(e_q, old_shift);
            new_level_i = quantize(e_i, new_shift);
            new_level_q = quantize(e_q, new_shift);
            attempts++;
          end while ((old_level_i == new_level_i || old_level_q == new_level_q) && attempts < 100000);
          if (attempts == 100000) begin
            direct_errors++;
            $display("no residual tells QSHIFT %0d from %0d", old_shift, new_shift);
          end
          write_preset(int'(gain_i), int'(gain_q));
          write_settings(2, 11, old_shift);
          send(sample_rx_i, sample_rx_q, h_i, h_q, 12, phase, new_shift);
          if (int'($signed(last_res_i)) == new_level_i && int'($signed(last_res_q)) == new_level_q)
            phase_new[phase]++;
          else if (int'($signed(last_res_i)) == old_level_i && int'($signed(last_res_q)) == old_level_q)
            phase_old[phase]++;
          else
            phase_other[phase]++;
        end
      end
    end

    end_section("QSHIFT phases");

    // LMS_SHIFT written at each phase of a sample; samples picked so that both shifts give other gains
    for (int phase = 0; phase < 12; phase++) begin
      foreach (lms_pairs[pair]) begin
        for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
          old_shift = lms_pairs[pair][0];
          new_shift = lms_pairs[pair][1];
          attempts = 0;
          do begin
            gain_i = random_value(-32768, 32767);
            gain_q = random_value(-32768, 32767);
            h_i = random_value(-2048, 2047);
            h_q = random_value(-2048, 2047);
            sample_rx_i = random_value(-2048, 2047);
            sample_rx_q = random_value(-2048, 2047);
            old_gain = updated_gain(gain_i, gain_q, h_i, h_q, sample_rx_i, sample_rx_q, old_shift);
            new_gain = updated_gain(gain_i, gain_q, h_i, h_q, sample_rx_i, sample_rx_q, new_shift);
            attempts++;
          end while (old_gain == new_gain && attempts < 100000);
          if (attempts == 100000) begin
            direct_errors++;
            $display("no sample tells LMS_SHIFT %0d from %0d", old_shift, new_shift);
          end
          write_preset(int'(gain_i), int'(gain_q));
          write_settings(2, old_shift, 4);
          write_settings(0, old_shift, 4);
          landings_before = landings;
          send(sample_rx_i, sample_rx_q, h_i, h_q, 12, -1, 0, -1, '0, phase, 0, new_shift);
          if (landings != landings_before + 1 || {xing_gain_q, xing_gain_i} != landed_gain)
            lms_phase_other[phase]++;
          else if (landed_gain == new_gain)
            lms_phase_new[phase]++;
          else if (landed_gain == old_gain)
            lms_phase_old[phase]++;
          else
            lms_phase_other[phase]++;
        end
      end
    end

    end_section("LMS_SHIFT phases");

    // MODE written at each phase of a sample: adapt to freeze, freeze to adapt and adapt to preset
    for (int phase = 0; phase < 12; phase++) begin
      foreach (mode_changes[change]) begin
        for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
          old_mode = mode_changes[change][0];
          new_mode = mode_changes[change][1];
          step_shift = random_range(10, 18);
          do begin
            gain_i = random_value(-32768, 32767);
            gain_q = random_value(-32768, 32767);
            h_i = random_value(-2048, 2047);
            h_q = random_value(-2048, 2047);
            sample_rx_i = random_value(-2048, 2047);
            sample_rx_q = random_value(-2048, 2047);
            held_gain = {16'(gain_q), 16'(gain_i)};
            new_gain = updated_gain(gain_i, gain_q, h_i, h_q, sample_rx_i, sample_rx_q, step_shift);
            preset_gain = {16'(random_range(-32768, 32767)), 16'(random_range(-32768, 32767))};
          end while (new_gain == held_gain || preset_gain == held_gain || preset_gain == new_gain);
          expected_new = new_mode == 0 ? new_gain : new_mode == 2 ? preset_gain : held_gain;
          expected_old = old_mode == 0 ? new_gain : held_gain;
          write_preset(int'(gain_i), int'(gain_q));
          write_settings(2, step_shift, 4);
          write_settings(old_mode, step_shift, 4);
          write_preset(int'(half_i(preset_gain)), int'(half_q(preset_gain)));
          landings_before = landings;
          send(sample_rx_i, sample_rx_q, h_i, h_q, 12, -1, 0, -1, '0, phase, new_mode, step_shift);
          if (landings != landings_before + 1)
            mode_phase_other[change][phase]++;
          else if (landed_gain == expected_new)
            mode_phase_new[change][phase]++;
          else if (landed_gain == expected_old)
            mode_phase_old[change][phase]++;
          else
            mode_phase_other[change][phase]++;
        end
      end
    end

    end_section("MODE phases");

    // QSHIFT 11 to 14, where a 15-bit threshold of 8 * 2**QSHIFT wraps
    for (int shift = 11; shift <= 14; shift++) begin
      write_preset(random_range(-32768, 32767), random_range(-32768, 32767));
      write_settings(2, 11, shift);
      for (int i = 0; i < 250; i++)
        send_random(random_gap());
      write_preset(-32768, -32768);
      write_settings(2, 11, shift);
      for (int i = 0; i < 250; i++)
        send_random(random_gap());
      write_settings(0, 20, shift);
      for (int i = 0; i < 250; i++)
        send_random(random_gap());
    end

    end_section("QSHIFT 11 to 14");

    // rounding ties of the host estimate, where the product is an odd multiple of 2**13
    write_preset(8192, 0);
    write_settings(2, 11, 0);
    send(0, 0, 1, 0, 10);
    expect_level(-1, 0, "rounding tie at g = 0x2000, h = 1, rx = 0");
    for (int i = 0; i < 400; i++) begin
      if (i % 50 == 0) begin
        gain_i = 8192 * (2 * random_value(-2, 1) + 1);
        write_preset(int'(gain_i), 0);
      end
      h_i = 2 * random_value(-1024, 1023) + 1;
      h_q = 2 * random_value(-1024, 1023) + 1;
      sample_rx_i = clamp12(host_estimate(gain_i * h_i) + random_value(-4, 3));
      sample_rx_q = clamp12(host_estimate(gain_i * h_q) + random_value(-4, 3));
      send(sample_rx_i, sample_rx_q, h_i, h_q, random_gap());
    end

    end_section("rounding ties");

    // gain saturation at the shortest LMS steps
    for (int lms_shift = 0; lms_shift <= 4; lms_shift++) begin
      write_settings(0, lms_shift, 6);
      for (int i = 0; i < 60; i++)
        send_random(random_gap());
    end

    end_section("gain saturation");

    // long random adaptive run, with one reset in mid-traffic
    reset_at = random_range(LONG_RUN_SAMPLES / 4, LONG_RUN_SAMPLES / 2);
    reset_late_at = random_range(LONG_RUN_SAMPLES / 2 + 10, LONG_RUN_SAMPLES * 3 / 4);
    first_kind = random_range(0, 9);
    write_settings(0, 14, 3);
    for (int count = 0, segment_index = 0; count < LONG_RUN_SAMPLES; segment_index++) begin
      int segment;
      int kind;
      int lms_shift;
      longint true_i;
      longint true_q;
      int amplitude;
      segment = random_range(200, 1500);
      kind = (first_kind + segment_index) % 10;
      lms_shift = kind == 0 ? random_range(0, 31) : kind == 1 ? random_range(0, 6) : random_range(8, 20);
      true_i = longint'(random_range(-24000, 24000));
      true_q = longint'(random_range(-24000, 24000));
      amplitude = random_range(64, 2047);
      case (kind)
        7: begin
          write_preset(random_range(-32768, 32767), random_range(-32768, 32767));
          write_settings(2, lms_shift, random_range(0, 14));
        end
        8: write_settings(random_range(0, 1) * 2 + 1, lms_shift, random_range(0, 14));
        default: write_settings(0, lms_shift, random_range(0, 14));
      endcase
      for (int i = 0; i < segment && count < LONG_RUN_SAMPLES; i++) begin
        int gap;
        int phase;
        gap = random_gap();
        phase = next_random() % 16 == 0 ? random_range(0, gap - 1) : -1;
        if (count == reset_at || count == reset_late_at) begin
          // a reset before the residual leaves, or before the gain update lands, then a sample at once
          send_adaptive(true_i, true_q, amplitude, 8, count == reset_at ? random_range(1, 2) : random_range(3, 5));
          reset_pulse(random_range(2, 6));
          send_random(12);
          count++;
          if (kind == 7)
            write_preset(random_range(-32768, 32767), random_range(-32768, 32767));
          write_settings(kind == 7 ? 2 : kind == 8 ? 1 : 0, lms_shift, random_range(0, 14));
        end else if (kind == 7) begin
          send(random_value(-2048, 2047), random_value(-2048, 2047), random_value(-2048, 2047),
               random_value(-2048, 2047), gap, phase, random_range(0, 14),
               next_random() % 4 == 0 ? random_range(0, gap - 1) : -1,
               {16'(random_range(-32768, 32767)), 16'(random_range(-32768, 32767))});
        end else if (kind == 3) begin
          send(random_value(-2048, 2047), random_value(-2048, 2047), random_value(-2048, 2047),
               random_value(-2048, 2047), gap, phase, random_range(0, 14));
        end else begin
          h_i = random_value(-amplitude, amplitude);
          h_q = random_value(-amplitude, amplitude);
          send(clamp12(((true_i * h_i - true_q * h_q) >>> 14) + longint'(random_range(-6, 6))),
               clamp12(((true_i * h_q + true_q * h_i) >>> 14) + longint'(random_range(-6, 6))),
               h_i, h_q, gap, phase, random_range(0, 14));
        end
        count++;
      end
    end
    repeat (12) @(negedge clk);

    end_section("long random run");

    // summary
    for (int phase = 0; phase < 8; phase++)
      $display("QSHIFT written %0d cycles after the toggle: %0d samples with the new shift, %0d with the old, %0d with neither",
               phase, phase_new[phase], phase_old[phase], phase_other[phase]);
    for (int phase = 0; phase < 8; phase++)
      $display("GAIN_PRESET written %0d cycles after the toggle: %0d samples with the new gain, %0d with the old",
               phase, preset_phase_new[phase], preset_phase_old[phase]);
    for (int phase = 0; phase < 12; phase++)
      $display("LMS_SHIFT written %0d cycles after the toggle: %0d samples with the new shift, %0d with the old, %0d with neither",
               phase, lms_phase_new[phase], lms_phase_old[phase], lms_phase_other[phase]);
    for (int phase = 0; phase < 12; phase++) begin
      int new_count;
      int old_count;
      int other_count;
      new_count = 0;
      old_count = 0;
      other_count = 0;
      foreach (mode_changes[change]) begin
        new_count += mode_phase_new[change][phase];
        old_count += mode_phase_old[change][phase];
        other_count += mode_phase_other[change][phase];
      end
      $display("MODE written %0d cycles after the toggle: %0d samples with the new mode, %0d with the old, %0d with neither",
               phase, new_count, old_count, other_count);
    end
    // A write reaches the settings copy at the next edge, and step 2 uses the copy held before its own
    // edge, two edges after the toggle is captured. QSHIFT written up to one cycle after the toggle
    // therefore applies to that sample. The gain is loaded one edge after its copy, so GAIN_PRESET
    // applies to the sample only when it is written with the toggle. Step 4 takes LMS_SHIFT from the
    // copy at edge 4 and step 5 reads MODE at edge 5, so they apply to the sample's update when written
    // up to three and up to four cycles after the toggle.
    for (int phase = 0; phase < 8; phase++) begin
      if (phase_other[phase] != 0 || (phase <= 1 ? phase_old[phase] : phase_new[phase]) != 0) begin
        direct_errors++;
        $display("QSHIFT written %0d cycles after the toggle did not apply %s", phase,
                 phase <= 1 ? "to that sample" : "from the next sample");
      end
    end
    for (int phase = 0; phase < 8; phase++) begin
      if (preset_phase_new[phase] + preset_phase_old[phase] != 8
          || (phase == 0 ? preset_phase_old[phase] : preset_phase_new[phase]) != 0) begin
        direct_errors++;
        $display("GAIN_PRESET written %0d cycles after the toggle did not apply %s", phase,
                 phase == 0 ? "to that sample" : "from the next sample");
      end
    end
    for (int phase = 0; phase < 12; phase++) begin
      if (lms_phase_other[phase] != 0 || (phase <= 3 ? lms_phase_old[phase] : lms_phase_new[phase]) != 0) begin
        direct_errors++;
        $display("LMS_SHIFT written %0d cycles after the toggle did not apply %s", phase,
                 phase <= 3 ? "to that sample" : "from the next sample");
      end
    end
    for (int phase = 0; phase < 12; phase++) begin
      foreach (mode_changes[change]) begin
        if (mode_phase_other[change][phase] != 0
            || (phase <= 4 ? mode_phase_old[change][phase] : mode_phase_new[change][phase]) != 0) begin
          direct_errors++;
          $display("MODE %0d to %0d written %0d cycles after the toggle did not apply %s", mode_changes[change][0],
                   mode_changes[change][1], phase, phase <= 4 ? "to that sample" : "from the next sample");
        end
      end
    end
    $display("samples %0d, residuals checked %0d, lost to reset %0d, cycles checked %0d, step 5 edges %0d",
             samples_sent, residual_checks, model_lost, cycle_checks, landings);
    $display("gain saturations %0d, saturated levels %0d, power windows %0d",
             model_gain_saturations, model_level_saturations, model_windows_seen);
    if (model_range_errors != 0)
      $display("reference model: %0d residuals outside 15 bits", model_range_errors);
    if (residual_checks != samples_sent - model_lost || residual_checks != model_residuals) begin
      direct_errors++;
      $display("residual count %0d, model %0d, samples %0d", residual_checks, model_residuals, samples_sent);
    end
    if (model_gain_saturations == 0 || model_level_saturations == 0 || model_windows_seen < 20) begin
      direct_errors++;
      $display("stimulus missed gain saturation, level saturation or 20 power windows");
    end
    $display("errors %0d, directed errors %0d", errors, direct_errors);
    if (errors == 0 && direct_errors == 0 && model_range_errors == 0 && residual_checks > 20000)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
