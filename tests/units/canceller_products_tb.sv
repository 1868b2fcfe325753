`timescale 1ns/1ps

module canceller_products_tb;

  localparam int RANDOM_SETS = 2_000_000;
  localparam int STEP2_RANDOM_SETS = 1_000_000;
  localparam int STEP2_TIE_SETS = 100_000;
  localparam longint SHOWN_ERRORS = 10;

  logic signed [15:0] a0;
  logic signed [15:0] a1;
  logic signed [15:0] a2;
  logic signed [15:0] a3;
  logic signed [11:0] b0;
  logic signed [11:0] b1;
  logic signed [11:0] b2;
  logic signed [11:0] b3;
  logic               subtract;
  logic signed [28:0] addend_real;
  logic signed [28:0] addend_imag;
  wire  signed [28:0] sum_real;
  wire  signed [28:0] sum_imag;

  canceller_products dut (
    .a0         (a0),
    .a1         (a1),
    .a2         (a2),
    .a3         (a3),
    .b0         (b0),
    .b1         (b1),
    .b2         (b2),
    .b3         (b3),
    .subtract   (subtract),
    .addend_real(addend_real),
    .addend_imag(addend_imag),
    .sum_real   (sum_real),
    .sum_imag   (sum_imag)
  );

  longint contract_vectors = 0;
  longint contract_errors = 0;
  longint step2_vectors = 0;
  longint step2_ties = 0;
  longint step2_errors = 0;
  longint unsigned random_state;

  // seeded xorshift64*, so a run repeats on every simulator
  function automatic longint unsigned next_random();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return random_state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic longint wrap(longint value, int width);
    longint unsigned mask;
    longint unsigned bits;
    mask = (64'd1 << width) - 1;
    bits = longint'(value) & mask;
    if (bits[width-1])
      return longint'(bits) - (longint'(1) << width);
    return longint'(bits);
  endfunction

  // half uniform, half near the corners and powers of two
  function automatic longint random_operand(int width);
    longint unsigned draw;
    longint maximum;
    longint value;
    int bit_index;
    draw = next_random();
    maximum = (longint'(1) << (width - 1)) - 1;
    case (draw[2:0])
      3'd0, 3'd1, 3'd2, 3'd3: value = wrap(longint'(draw >> 8), width);
      3'd4: value = -maximum - 1 + longint'(draw[15:8]) % 17;
      3'd5: value = maximum - longint'(draw[15:8]) % 17;
      3'd6: value = longint'(draw[15:8]) % 33 - 16;
      default: begin
        bit_index = int'(draw[15:8]) % width;
        value = wrap((longint'(1) << bit_index) + longint'(draw[17:16]) - 1, width);
        if (draw[18])
          value = wrap(-value, width);
      end
    endcase
    return value;
  endfunction

  function automatic longint contract_sum(longint addend, longint p0, longint p1, logic sub);
    longint products;
    products = p0 + p1;
    return wrap(sub ? addend - products : addend + products, 29);
  endfunction

  task automatic check_contract(string section);
    longint expected_real;
    longint expected_imag;
    #1;
    expected_real = contract_sum(longint'(addend_real), longint'(a0) * b0, -(longint'(a1) * b1), subtract);
    expected_imag = contract_sum(longint'(addend_imag), longint'(a2) * b2, longint'(a3) * b3, subtract);
    contract_vectors++;
    if (sum_real !== 29'(expected_real) || sum_imag !== 29'(expected_imag)) begin
      contract_errors++;
      if (contract_errors <= SHOWN_ERRORS)
        $display("mismatch %s: a %0d %0d %0d %0d b %0d %0d %0d %0d subtract %0d addend %0d %0d: sum %0d %0d, expected %0d %0d",
                 section, a0, a1, a2, a3, b0, b1, b2, b3, subtract, addend_real, addend_imag,
                 sum_real, sum_imag, expected_real, expected_imag);
    end
  endtask

  // residual configuration: a = (g_i, g_q, g_i, g_q), b = (h_i, h_q, h_q, h_i)
  task automatic check_step2(longint g_i, longint g_q, longint h_i, longint h_q, longint rx_i, longint rx_q);
    longint product_i;
    longint product_q;
    longint released_i;
    longint released_q;
    logic signed [14:0] residual_i;
    logic signed [14:0] residual_q;
    a0 = 16'(g_i);
    a1 = 16'(g_q);
    a2 = 16'(g_i);
    a3 = 16'(g_q);
    b0 = 12'(h_i);
    b1 = 12'(h_q);
    b2 = 12'(h_q);
    b3 = 12'(h_i);
    subtract = 1'b1;
    addend_real = 29'(rx_i * 16384 + 8191);
    addend_imag = 29'(rx_q * 16384 + 8191);
    #1;
    product_i = g_i * h_i - g_q * h_q;
    product_q = g_i * h_q + g_q * h_i;
    released_i = rx_i - ((product_i + 8192) >>> 14);
    released_q = rx_q - ((product_q + 8192) >>> 14);
    residual_i = sum_real[28:14];
    residual_q = sum_imag[28:14];
    step2_vectors++;
    if (longint'(residual_i) != released_i || longint'(residual_q) != released_q) begin
      step2_errors++;
      if (step2_errors <= SHOWN_ERRORS)
        $display("mismatch step 2: g %0d %0d h %0d %0d rx %0d %0d: e %0d %0d, released %0d %0d",
                 g_i, g_q, h_i, h_q, rx_i, rx_q, residual_i, residual_q, released_i, released_q);
    end
  endtask

  longint corners_a[5] = '{-32768, 32767, -1, 0, 1};
  longint corners_b[5] = '{-2048, 2047, -1, 0, 1};
  longint corners_addend[5] = '{-268435456, 268435455, -1, 0, 1};
  longint corners_gain[8] = '{-32768, 32767, -1, 0, 1, 8192, 16384, -16384};
  longint corners_sample[5] = '{-2048, 2047, -1, 0, 1};

  initial begin
    #2_000_000_000;
    $display("watchdog: simulation time limit reached");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    longint unsigned seed;
    int index;
    longint g_i;
    longint g_q;
    longint h_i;
    longint h_q;
    longint rx_i;
    longint rx_q;

    if (!$value$plusargs("seed=%d", seed))
      seed = 64'd20240612;
    random_state = (seed << 1) | 64'd1;
    $display("seed %0d", seed);

    // corners: every operand at min, max, -1, 0 and 1, each addend at 5 values, both signs
    for (int i = 0; i < 390625; i++) begin
      index = i;
      a0 = 16'(corners_a[index % 5]);
      index /= 5;
      a1 = 16'(corners_a[index % 5]);
      index /= 5;
      a2 = 16'(corners_a[index % 5]);
      index /= 5;
      a3 = 16'(corners_a[index % 5]);
      index /= 5;
      b0 = 12'(corners_b[index % 5]);
      index /= 5;
      b1 = 12'(corners_b[index % 5]);
      index /= 5;
      b2 = 12'(corners_b[index % 5]);
      index /= 5;
      b3 = 12'(corners_b[index % 5]);
      for (int real_index = 0; real_index < 5; real_index++) begin
        for (int imag_index = 0; imag_index < 5; imag_index++) begin
          addend_real = 29'(corners_addend[real_index]);
          addend_imag = 29'(corners_addend[imag_index]);
          subtract = 1'b0;
          check_contract("corner");
          subtract = 1'b1;
          check_contract("corner");
        end
      end
    end
    $display("corner vectors %0d, errors %0d", contract_vectors, contract_errors);

    // random operand sets
    for (int i = 0; i < RANDOM_SETS; i++) begin
      a0 = 16'(random_operand(16));
      a1 = 16'(random_operand(16));
      a2 = 16'(random_operand(16));
      a3 = 16'(random_operand(16));
      b0 = 12'(random_operand(12));
      b1 = 12'(random_operand(12));
      b2 = 12'(random_operand(12));
      b3 = 12'(random_operand(12));
      addend_real = 29'(random_operand(29));
      addend_imag = 29'(random_operand(29));
      subtract = 1'(next_random() >> 63);
      check_contract("random");
    end
    $display("contract vectors %0d, errors %0d", contract_vectors, contract_errors);

    // step 2 corners
    foreach (corners_gain[gi])
      foreach (corners_gain[gq])
        foreach (corners_b[hi])
          foreach (corners_b[hq])
            foreach (corners_sample[ri])
              foreach (corners_sample[rq])
                check_step2(corners_gain[gi], corners_gain[gq], corners_b[hi], corners_b[hq],
                            corners_sample[ri], corners_sample[rq]);
    check_step2(8192, 0, 1, 0, 0, 0);

    // step 2 random
    for (int i = 0; i < STEP2_RANDOM_SETS; i++)
      check_step2(random_operand(16), random_operand(16), random_operand(12), random_operand(12),
                  random_operand(12), random_operand(12));

    // step 2 rounding ties, where the product is an odd multiple of 2**13 on one component
    for (int i = 0; i < STEP2_TIE_SETS; i++) begin
      g_q = random_operand(16);
      h_q = random_operand(12);
      h_i = next_random() >= 64'h8000_0000_0000_0000 ? 1 : -1;
      rx_i = random_operand(12);
      rx_q = random_operand(12);
      if (i % 2 == 0) begin
        g_i = wrap(h_i * (8192 + g_q * h_q + 16384 * longint'(next_random() >> 62)), 16);
        if (((g_i * h_i - g_q * h_q) & 16383) != 8192)
          $display("tie generator error at %0d", i);
      end else begin
        g_i = random_operand(16);
        g_q = wrap(h_i * (8192 - g_i * h_q + 16384 * longint'(next_random() >> 62)), 16);
        if (((g_i * h_q + g_q * h_i) & 16383) != 8192)
          $display("tie generator error at %0d", i);
      end
      step2_ties++;
      check_step2(g_i, g_q, h_i, h_q, rx_i, rx_q);
    end
    $display("step 2 vectors %0d (%0d rounding ties), errors %0d", step2_vectors, step2_ties, step2_errors);

    $display("vectors checked %0d", contract_vectors + step2_vectors);
    if (contract_errors == 0 && step2_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
