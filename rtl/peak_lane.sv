`default_nettype none

module peak_lane #(
  parameter int TREE_WIDTH = 32
) (
  input  wire logic         clk,
  input  wire logic         rst_n,
  input  wire logic         scan_en,
  input  wire logic         dump_valid,
  input  wire logic         dump_sof,
  input  wire logic [31:0]  dump_data,
  input  wire logic [4:0]   peak_shift,
  input  wire logic         report_taken,
  output logic              report_ready,
  output logic              report_saturated,
  output logic      [15:0]  report_number,
  output logic      [127:0] report_power,
  output logic      [3:0]   report_bin,
  output logic      [35:0]  report_delay
);

  localparam int WORDS = 64 * TREE_WIDTH;
  localparam int WORD_BITS = $clog2(WORDS);
  localparam logic [WORD_BITS-1:0] LAST_WORD = WORD_BITS'(WORDS - 1);

  // capture from the partition, every cycle
  logic        xing_dump_valid;
  logic        xing_dump_sof;
  logic [31:0] xing_dump_data;
  logic [4:0]  xing_set_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xing_dump_valid <= 1'b0;
      xing_dump_sof <= 1'b0;
    end else begin
      xing_dump_valid <= dump_valid;
      xing_dump_sof <= dump_sof;
    end
  end

  // The dump word and the shift are used only while the captured valid is high.
  always_ff @(posedge clk) begin
    xing_dump_data <= dump_data;
  end

  // Each lane keeps its own copy of the shift beside its shifter. Synthesis would merge the four
  // copies into one register driving every lane's shifter across the band.
  (* keep *) always_ff @(posedge clk) begin
    xing_set_shift <= peak_shift;
  end

  // lane clock, running from the first dump word until the last search ends
  logic lane_clk;
  logic word_valid;
  logic candidate_valid;
  logic searching;

  clock_gate u_gate_lane (
    .clk      (clk),
    .enable   (xing_dump_valid | word_valid | searching),
    .scan_en  (scan_en),
    .clk_gated(lane_clk)
  );

  // word count
  logic                 in_dump;
  logic [WORD_BITS-1:0] word_count;
  logic [WORD_BITS-1:0] word_index;
  logic                 word_taken;
  logic [1:0]           slot;
  logic                 last_word;

  assign word_taken = xing_dump_valid & (xing_dump_sof | in_dump);
  assign word_index = xing_dump_sof ? '0 : word_count;
  assign slot = word_index[1:0];
  assign last_word = word_taken & (word_index == LAST_WORD);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_dump <= 1'b0;
    end else if (word_taken) begin
      in_dump <= (word_index != LAST_WORD);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (word_taken) begin
      word_count <= word_index + 1'b1;
    end
  end

  // shift and saturate to 16 bits
  logic signed [31:0] shifted;
  logic               saturate;
  logic signed [15:0] value;

  assign shifted = $signed(xing_dump_data) >>> xing_set_shift;
  assign saturate = (shifted > 32'sd32767) | (shifted < -32'sd32768);

  always_comb begin
    if (saturate) begin
      value = shifted[31] ? -16'sd32768 : 16'sd32767;
    end else begin
      value = shifted[15:0];
    end
  end

  // saturation seen in this dump
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      report_saturated <= 1'b0;
    end else if (word_taken) begin
      report_saturated <= saturate | (report_saturated & ~xing_dump_sof);
    end
  end

  // one squarer for all four words of a delay
  // The square of the magnitude sums each bit's own square and twice its products with the
  // higher bits, about half the partial products of a general multiplier.
  function automatic logic [31:0] square(input logic signed [15:0] operand);
    logic [15:0] magnitude;
    logic [31:0] total;
    magnitude = operand[15] ? 16'(-operand) : 16'(operand);
    total = 32'd0;
    for (int i = 0; i < 16; i++) begin
      if (magnitude[i]) begin
        total = total + (32'd1 << (2 * i)) + ((32'(magnitude) >> (i + 1)) << (2 * i + 2));
      end
    end
    return total;
  endfunction

  // The square is registered: placed in the band, shift, square, bin sum and comparison in one
  // clk_div4 cycle missed setup by 3.4 ns at global route (run top-16).
  logic [31:0] word_power;
  logic [1:0]  word_slot;
  logic [8:0]  word_delay;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_taken;
    end
  end

  always_ff @(posedge lane_clk) begin
    word_power <= square(value);
    word_slot <= slot;
    word_delay <= 9'(word_index >> 2);
  end

  // bin powers, the larger one kept with its bin
  logic [31:0] half_power;
  logic [31:0] power_sum;
  logic [31:0] bin0_power;
  logic [31:0] candidate_power;
  logic        candidate_bin;
  logic [8:0]  candidate_delay;

  assign power_sum = half_power + word_power;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= word_valid & (word_slot == 2'd3);
    end
  end

  logic half_clk;
  logic bin0_clk;
  logic candidate_clk;

  clock_gate u_gate_half (
    .clk      (clk),
    .enable   (word_valid & ~word_slot[0]),
    .scan_en  (scan_en),
    .clk_gated(half_clk)
  );

  clock_gate u_gate_bin0 (
    .clk      (clk),
    .enable   (word_valid & (word_slot == 2'd1)),
    .scan_en  (scan_en),
    .clk_gated(bin0_clk)
  );

  clock_gate u_gate_candidate (
    .clk      (clk),
    .enable   (word_valid & (word_slot == 2'd3)),
    .scan_en  (scan_en),
    .clk_gated(candidate_clk)
  );

  always_ff @(posedge half_clk) begin
    half_power <= word_power;
  end

  always_ff @(posedge bin0_clk) begin
    bin0_power <= power_sum;
  end

  always_ff @(posedge candidate_clk) begin
    candidate_bin <= (power_sum > bin0_power);
    candidate_power <= (power_sum > bin0_power) ? power_sum : bin0_power;
    candidate_delay <= word_delay;
  end

  // four strongest delays, one place a cycle, an equal power goes behind
  // A candidate registered at edge t is compared with place k after edge t+k and inserted there
  // at edge t+k+1. After the last candidate report_ready rises at t+2 and the formatter registers
  // peak k's power word at edge t+4+2k at the earliest, so an insertion always lands first.
  logic [31:0] peak_power [4];
  logic        peak_bin [4];
  logic [8:0]  peak_delay [4];
  logic [3:0]  peak_valid;
  logic [1:0]  place;
  logic        first;
  logic        weaker;
  logic        insert;
  logic [3:0]  written;

  assign searching = candidate_valid | (place != 2'd0);
  assign first = (candidate_delay == 9'd0);
  assign weaker = first | ~peak_valid[place] | (candidate_power > peak_power[place]);
  assign insert = searching & weaker;
  assign written = {4{insert}} & (4'b1111 << place);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      place <= 2'd0;
    end else if (searching & ~weaker) begin
      place <= place + 2'd1;
    end else begin
      place <= 2'd0;
    end
  end

  // The candidate of delay 0 starts a new list, so the flags need no reset.
  always_ff @(posedge lane_clk) begin
    if (insert) begin
      peak_valid <= {peak_valid[2:0] & ~{3{first}}, 1'b1};
    end
  end

  // insert at place, weaker entries move down
  // The list is also the report buffer and holds until the next dump begins.
  for (genvar k = 0; k < 4; k++) begin : g_list
    logic        entry_clk;
    logic [31:0] power;
    logic        bin;
    logic [8:0]  delay;

    clock_gate u_gate (
      .clk      (clk),
      .enable   (written[k]),
      .scan_en  (scan_en),
      .clk_gated(entry_clk)
    );

    if (k == 0) begin : g_head
      always_ff @(posedge entry_clk) begin
        power <= candidate_power;
        bin <= candidate_bin;
        delay <= candidate_delay;
      end
    end else begin : g_tail
      always_ff @(posedge entry_clk) begin
        if (place == 2'(k)) begin
          power <= candidate_power;
          bin <= candidate_bin;
          delay <= candidate_delay;
        end else begin
          power <= peak_power[k-1];
          bin <= peak_bin[k-1];
          delay <= peak_delay[k-1];
        end
      end
    end

    assign peak_power[k] = power;
    assign peak_bin[k] = bin;
    assign peak_delay[k] = delay;
  end

  // report queue, one report a dump
  // report_ready is held to the fourth edge after the last word is captured, its timing before
  // the pipeline was shortened, so that nothing changes at the lane ports.
  logic [1:0] report_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_wait <= 2'd0;
    end else if (last_word | (report_wait != 2'd0)) begin
      report_wait <= report_wait + 2'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_ready <= 1'b0;
      report_number <= 16'd0;
    end else if (report_taken) begin
      report_ready <= 1'b0;
      report_number <= report_number + 16'd1;
    end else if (report_wait == 2'd3) begin
      report_ready <= 1'b1;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_report
    assign report_power[32*k +: 32] = peak_power[k];
    assign report_bin[k] = peak_bin[k];
    assign report_delay[9*k +: 9] = peak_delay[k];
  end

endmodule

`default_nettype wire
