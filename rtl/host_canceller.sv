`default_nettype none

module host_canceller (
  input  wire logic        clk,
  input  wire logic        rst_n,
  input  wire logic        scan_en,
  input  wire logic [11:0] rx_i,
  input  wire logic [11:0] rx_q,
  input  wire logic [11:0] host_i,
  input  wire logic [11:0] host_q,
  input  wire logic        toggle,
  input  wire logic [10:0] gain_ctrl,
  input  wire logic [31:0] gain_preset,
  output logic      [3:0]  xing_res_i,
  output logic      [3:0]  xing_res_q,
  output logic             xing_res_toggle,
  output logic      [15:0] xing_gain_i,
  output logic      [15:0] xing_gain_q,
  output logic      [27:0] xing_res_power,
  output logic      [15:0] xing_res_windows
);

  localparam logic [1:0] MODE_ADAPT = 2'd0;
  localparam logic [1:0] MODE_PRESET = 2'd2;

  // capture from the input stage
  logic signed [11:0] xing_cap_rx_i;
  logic signed [11:0] xing_cap_rx_q;
  logic signed [11:0] xing_cap_host_i;
  logic signed [11:0] xing_cap_host_q;
  logic               xing_cap_toggle;

  // The sample captures have no reset because they are used only after a toggle change.
  always_ff @(posedge clk) begin
    xing_cap_rx_i <= rx_i;
    xing_cap_rx_q <= rx_q;
    xing_cap_host_i <= host_i;
    xing_cap_host_q <= host_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xing_cap_toggle <= 1'b0;
    end else begin
      xing_cap_toggle <= toggle;
    end
  end

  // settings copies
  logic        [1:0]  xing_set_mode;
  logic        [4:0]  xing_set_lms_shift;
  logic        [3:0]  xing_set_qshift;
  logic        [15:0] xing_set_preset_i;
  logic        [15:0] xing_set_preset_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xing_set_mode <= 2'd0;
      xing_set_lms_shift <= 5'd16;
      xing_set_qshift <= 4'd2;
      xing_set_preset_i <= 16'h4000;
      xing_set_preset_q <= 16'h0000;
    end else begin
      xing_set_mode <= gain_ctrl[1:0];
      xing_set_lms_shift <= gain_ctrl[6:2];
      xing_set_qshift <= gain_ctrl[10:7];
      xing_set_preset_i <= gain_preset[15:0];
      xing_set_preset_q <= gain_preset[31:16];
    end
  end

  // gain accumulators
  // Only the integer halves are read as GAIN in clk_core, so the fractions are kept apart and
  // carry no crossing prefix.
  logic [15:0] gain_fraction_i;
  logic [15:0] gain_fraction_q;

  // sample sequence, one clk_div2 cycle a step
  logic seen_toggle;
  logic new_sample;
  logic stage1;
  logic stage2;
  logic stage3;
  logic stage4;

  assign new_sample = xing_cap_toggle ^ seen_toggle;

  // The step flags and their copies beside the multipliers are kept, because synthesis merges
  // registers with the same input into one, including a kept register with one that is not.
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_toggle <= 1'b0;
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
      stage4 <= 1'b0;
    end else begin
      seen_toggle <= xing_cap_toggle;
      stage1 <= new_sample;
      stage2 <= stage1;
      stage3 <= stage2;
      stage4 <= stage3;
    end
  end

  // step 1: sample registers
  logic               clk_sample;
  logic signed [11:0] sample_rx_i;
  logic signed [11:0] sample_rx_q;

  clock_gate u_gate_sample (
    .clk      (clk),
    .enable   (new_sample),
    .scan_en  (scan_en),
    .clk_gated(clk_sample)
  );

  always_ff @(posedge clk_sample) begin
    sample_rx_i <= xing_cap_rx_i;
    sample_rx_q <= xing_cap_rx_q;
  end

  // shared multipliers
  // Step 2 forms rx - g * h, step 3 e * conj(h) and step 4 e_i**2 + e_q**2, where each e is split
  // into e >>> 7 and its low seven bits so that the square fits the 16x12 operands. The second
  // and third products take -e where steps 3 and 4 need a subtraction. The second operands are
  // registers of their own, loaded with the host in step 1 and with the split residual in step 3,
  // so that no select lies on the residual's path.
  logic signed [14:0] error_i;
  logic signed [14:0] error_q;
  logic signed [15:0] gain_operand [4];
  logic signed [15:0] error_operand [4];
  logic signed [11:0] host_operand [4];
  logic signed [11:0] square_operand [4];
  logic               clk_operand;
  logic               negate_stage2;
  logic               sum_stage1;
  logic signed [15:0] mul_a [4];
  logic signed [11:0] mul_b [4];
  logic signed [28:0] addend_real;
  logic signed [28:0] addend_imag;
  logic signed [28:0] sum_real;
  logic signed [28:0] sum_imag;

  assign gain_operand[0] = xing_gain_i;
  assign gain_operand[1] = xing_gain_q;
  assign gain_operand[2] = xing_gain_i;
  assign gain_operand[3] = xing_gain_q;
  assign error_operand[0] = 16'(error_i);
  assign error_operand[1] = -16'(error_q);
  assign error_operand[2] = negate_stage2 ? -16'(error_i) : 16'(error_i);
  assign error_operand[3] = 16'(error_q);
  assign host_operand[0] = xing_cap_host_i;
  assign host_operand[1] = xing_cap_host_q;
  assign host_operand[2] = xing_cap_host_q;
  assign host_operand[3] = xing_cap_host_i;
  assign square_operand[0] = 12'(signed'(error_i[14:7]));
  assign square_operand[1] = 12'(signed'(error_q[14:7]));
  assign square_operand[2] = {5'd0, error_i[6:0]};
  assign square_operand[3] = {5'd0, error_q[6:0]};

  clock_gate u_gate_operand (
    .clk      (clk),
    .enable   (new_sample | stage2),
    .scan_en  (scan_en),
    .clk_gated(clk_operand)
  );

  // operand selects with their own step flags
  for (genvar k = 0; k < 4; k++) begin : g_multiplier
    logic stage1_copy;

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage1_copy <= 1'b0;
      end else begin
        stage1_copy <= new_sample;
      end
    end

    assign mul_a[k] = stage1_copy ? gain_operand[k] : error_operand[k];

    always_ff @(posedge clk_operand) begin
      mul_b[k] <= stage2 ? square_operand[k] : host_operand[k];
    end
  end

  // sign and addend selects
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      negate_stage2 <= 1'b0;
      sum_stage1 <= 1'b0;
    end else begin
      negate_stage2 <= stage1;
      sum_stage1 <= new_sample;
    end
  end

  // The sum subtracts the product, so the released rounding floor((P + 2**13) / 2**14) becomes a
  // ceiling, and the constant 2**13 - 1 keeps every residual bit for bit.
  assign addend_real = sum_stage1 ? {15'(sample_rx_i), 14'h1FFF} : 29'd0;
  assign addend_imag = sum_stage1 ? {15'(sample_rx_q), 14'h1FFF} : 29'd0;

  canceller_products u_products (
    .a0         (mul_a[0]),
    .a1         (mul_a[1]),
    .a2         (mul_a[2]),
    .a3         (mul_a[3]),
    .b0         (mul_b[0]),
    .b1         (mul_b[1]),
    .b2         (mul_b[2]),
    .b3         (mul_b[3]),
    .subtract   (sum_stage1),
    .addend_real(addend_real),
    .addend_imag(addend_imag),
    .sum_real   (sum_real),
    .sum_imag   (sum_imag)
  );

  // step 2: residual and quantizer
  logic signed [14:0] residual_i;
  logic signed [14:0] residual_q;
  logic signed [3:0]  level_i;
  logic signed [3:0]  level_q;
  logic               clk_residual;

  assign residual_i = sum_real[28:14];
  assign residual_q = sum_imag[28:14];

  residual_quantizer u_quantizer_i (
    .residual(residual_i),
    .shift   (xing_set_qshift),
    .level   (level_i)
  );

  residual_quantizer u_quantizer_q (
    .residual(residual_q),
    .shift   (xing_set_qshift),
    .level   (level_q)
  );

  clock_gate u_gate_residual (
    .clk      (clk),
    .enable   (stage1),
    .scan_en  (scan_en),
    .clk_gated(clk_residual)
  );

  always_ff @(posedge clk_residual) begin
    error_i <= residual_i;
    error_q <= residual_q;
  end

  // residual broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xing_res_i <= 4'd0;
      xing_res_q <= 4'd0;
      xing_res_toggle <= 1'b0;
    end else if (stage1) begin
      xing_res_i <= level_i;
      xing_res_q <= level_q;
      xing_res_toggle <= ~xing_res_toggle;
    end
  end

  // step 3: LMS product
  // The product fits in 26 bits, because neither part of e * conj(h) exceeds
  // |rx| |h| + 2 |h|**2 + |h|, about 25.2 million.
  logic               clk_product;
  logic signed [25:0] lms_i;
  logic signed [25:0] lms_q;

  clock_gate u_gate_product (
    .clk      (clk),
    .enable   (stage2),
    .scan_en  (scan_en),
    .clk_gated(clk_product)
  );

  always_ff @(posedge clk_product) begin
    lms_i <= sum_real[25:0];
    lms_q <= sum_imag[25:0];
  end

  // step 4: sample power, kept as its two partial sums, which step 5 adds
  // LMS_SHIFT is copied here because step 5 forms the gain step with the shift of this edge, and a
  // GAIN_CTRL write can change the setting before then. The low sum stays within 23 bits, since
  // |e| * 127 is below 2**21 for every 15-bit e.
  logic               clk_step;
  logic        [4:0]  lms_shift;
  logic        [20:0] power_high;
  logic signed [22:0] power_low;
  logic        [27:0] power;

  clock_gate u_gate_step (
    .clk      (clk),
    .enable   (stage3),
    .scan_en  (scan_en),
    .clk_gated(clk_step)
  );

  always_ff @(posedge clk_step) begin
    lms_shift <= xing_set_lms_shift;
    power_high <= sum_real[20:0];
    power_low <= sum_imag[22:0];
  end

  assign power = {power_high, 7'd0} + 28'(power_low);

  // step 5: gain step and accumulator
  // The rounding bit of the step, the lowest bit of (u << 17) >>> k, enters the adder as a carry
  // through an extra low bit, and a step beyond 34 bits saturates the gain whatever its value.
  function automatic logic signed [31:0] gain_update(input logic signed [31:0] gain, input logic signed [25:0] product,
                                                     input logic [4:0] shift);
    logic signed [42:0] scaled;
    logic signed [42:0] shifted;
    logic signed [34:0] total;
    scaled = {product, 17'd0};
    shifted = scaled >>> shift;
    total = 35'(({35'(gain), 1'b1} + 36'(signed'(shifted[34:0]))) >> 1);
    if (shifted[42:34] != {9{shifted[42]}}) begin
      return shifted[42] ? -32'sh8000_0000 : 32'sh7FFF_FFFF;
    end
    if (total[34:31] != {4{total[34]}}) begin
      return total[34] ? -32'sh8000_0000 : 32'sh7FFF_FFFF;
    end
    return total[31:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xing_gain_i <= 16'd0;
      xing_gain_q <= 16'd0;
      gain_fraction_i <= 16'd0;
      gain_fraction_q <= 16'd0;
    end else if (xing_set_mode == MODE_PRESET) begin
      xing_gain_i <= xing_set_preset_i;
      xing_gain_q <= xing_set_preset_q;
      gain_fraction_i <= 16'd0;
      gain_fraction_q <= 16'd0;
    end else if (stage4 && xing_set_mode == MODE_ADAPT) begin
      {xing_gain_i, gain_fraction_i} <= gain_update({xing_gain_i, gain_fraction_i}, lms_i, lms_shift);
      {xing_gain_q, gain_fraction_q} <= gain_update({xing_gain_q, gain_fraction_q}, lms_q, lms_shift);
    end
  end

  // residual power over windows of 1,024 samples
  logic        clk_window;
  logic [37:0] window_sum;
  logic [37:0] window_next;
  logic [9:0]  window_count;

  assign window_next = window_sum + 38'(power);

  clock_gate u_gate_window (
    .clk      (clk),
    .enable   (stage4),
    .scan_en  (scan_en),
    .clk_gated(clk_window)
  );

  always_ff @(posedge clk_window or negedge rst_n) begin
    if (!rst_n) begin
      window_sum <= 38'd0;
      window_count <= 10'd0;
    end else begin
      window_count <= window_count + 10'd1;
      if (window_count == 10'd1023) begin
        window_sum <= 38'd0;
      end else begin
        window_sum <= window_next;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xing_res_power <= 28'd0;
      xing_res_windows <= 16'd0;
    end else if (stage4 && window_count == 10'd1023) begin
      xing_res_power <= window_next[37:10];
      xing_res_windows <= xing_res_windows + 16'd1;
    end
  end

endmodule

`default_nettype wire
