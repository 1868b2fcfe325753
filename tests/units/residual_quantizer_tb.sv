`timescale 1ns/1ps

module residual_quantizer_tb;

  localparam int SHOWN_ERRORS = 10;

  logic signed [14:0] residual;
  logic        [3:0]  shift;
  wire  signed [3:0]  level;

  residual_quantizer dut (
    .residual(residual),
    .shift   (shift),
    .level   (level)
  );

  int vectors = 0;
  int errors = 0;
  int saturated_high = 0;
  int saturated_low = 0;

  initial begin
    #10_000_000;
    $display("watchdog: simulation time limit reached");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int shifted;
    int expected;

    // every residual at every shift, including 15, which the register refuses
    for (int s = 0; s < 16; s++) begin
      for (int r = -16384; r < 16384; r++) begin
        residual = 15'(r);
        shift = 4'(s);
        #1;
        shifted = r >>> s;
        expected = shifted > 7 ? 7 : shifted < -8 ? -8 : shifted;
        if (expected == 7 && shifted > 7)
          saturated_high++;
        if (expected == -8 && shifted < -8)
          saturated_low++;
        vectors++;
        if (int'(level) != expected) begin
          errors++;
          if (errors <= SHOWN_ERRORS)
            $display("mismatch: residual %0d shift %0d: level %0d, expected %0d", r, s, level, expected);
        end
      end
    end

    $display("vectors checked %0d (%0d saturated high, %0d saturated low), errors %0d",
             vectors, saturated_high, saturated_low, errors);
    if (errors == 0 && vectors == 16 * 32768)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
