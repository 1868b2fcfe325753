`default_nettype none

module canceller_products (
  input  wire logic signed [15:0] a0,
  input  wire logic signed [15:0] a1,
  input  wire logic signed [15:0] a2,
  input  wire logic signed [15:0] a3,
  input  wire logic signed [11:0] b0,
  input  wire logic signed [11:0] b1,
  input  wire logic signed [11:0] b2,
  input  wire logic signed [11:0] b3,
  input  wire logic               subtract,
  input  wire logic signed [28:0] addend_real,
  input  wire logic signed [28:0] addend_imag,
  output logic      signed [28:0] sum_real,
  output logic      signed [28:0] sum_imag
);

  localparam int DIGITS = 6;
  localparam int WORDS = 2 * DIGITS + 3;

  // Every row keeps its sign bit inverted, which adds 2**16 at the row's weight. The offsets of
  // the six rows of both products are taken off once by this constant.
  localparam logic [28:0] SIGN_CORRECTION = -(29'h555 << 17);

  function automatic logic [28:0] carry_save_sum(input logic [28:0] x, input logic [28:0] y, input logic [28:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [28:0] carry_save_carry(input logic [28:0] x, input logic [28:0] y, input logic [28:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic signed [15:0] multiplicand [4];
  logic        [12:0] multiplier [4];
  logic               negate [4];
  logic        [28:0] addend [2];

  assign multiplicand[0] = a0;
  assign multiplicand[1] = a1;
  assign multiplicand[2] = a2;
  assign multiplicand[3] = a3;
  assign multiplier[0] = {b0, 1'b0};
  assign multiplier[1] = {b1, 1'b0};
  assign multiplier[2] = {b2, 1'b0};
  assign multiplier[3] = {b3, 1'b0};
  assign addend[0] = addend_real;
  assign addend[1] = addend_imag;

  // sign of each product in its sum
  assign negate[0] = subtract;
  assign negate[1] = ~subtract;
  assign negate[2] = subtract;
  assign negate[3] = subtract;

  // booth rows
  // A negative digit gives the inverted multiple, and its +1 goes into the free bit of the next
  // row below that row's multiple. The last digit has no next row, so its +1 takes a word of its own.
  logic [28:0] words [2][WORDS];

  always_comb begin
    logic [2:0]  triplet;
    logic        one;
    logic        two;
    logic        negative;
    logic        previous;
    logic [16:0] row;

    for (int o = 0; o < 2; o++) begin
      words[o][2*DIGITS] = addend[o];
      words[o][2*DIGITS+1] = SIGN_CORRECTION;
      words[o][2*DIGITS+2] = '0;
    end

    for (int p = 0; p < 4; p++) begin
      previous = 1'b0;
      for (int j = 0; j < DIGITS; j++) begin
        triplet = multiplier[p][2*j +: 3];
        one = triplet[1] ^ triplet[0];
        two = (triplet[2] ^ triplet[1]) & ~(triplet[1] ^ triplet[0]);
        negative = triplet[2] ^ negate[p];
        row = ({17{one}} & {multiplicand[p][15], multiplicand[p]}) | ({17{two}} & {multiplicand[p], 1'b0});
        row = row ^ {17{negative}};
        words[p/2][(p%2)*DIGITS+j] = (29'({~row[16], row[15:0], 1'b0, previous}) << (2 * j)) >> 2;
        previous = negative;
      end
      words[p/2][2*DIGITS+1+(p%2)] = words[p/2][2*DIGITS+1+(p%2)] | (29'(previous) << (2 * DIGITS - 2));
    end
  end

  // carry-save tree, 15 words to 2, and one carry-propagate adder per output
  logic [28:0] total [2];

  for (genvar o = 0; o < 2; o++) begin : g_output
    logic [28:0] level1 [10];
    logic [28:0] level2 [7];
    logic [28:0] level3 [5];
    logic [28:0] level4 [4];
    logic [28:0] level5 [3];
    logic [28:0] level6 [2];

    always_comb begin
      for (int k = 0; k < 5; k++) begin
        level1[2*k] = carry_save_sum(words[o][3*k], words[o][3*k+1], words[o][3*k+2]);
        level1[2*k+1] = carry_save_carry(words[o][3*k], words[o][3*k+1], words[o][3*k+2]);
      end

      for (int k = 0; k < 3; k++) begin
        level2[2*k] = carry_save_sum(level1[3*k], level1[3*k+1], level1[3*k+2]);
        level2[2*k+1] = carry_save_carry(level1[3*k], level1[3*k+1], level1[3*k+2]);
      end
      level2[6] = level1[9];

      for (int k = 0; k < 2; k++) begin
        level3[2*k] = carry_save_sum(level2[3*k], level2[3*k+1], level2[3*k+2]);
        level3[2*k+1] = carry_save_carry(level2[3*k], level2[3*k+1], level2[3*k+2]);
      end
      level3[4] = level2[6];

      level4[0] = carry_save_sum(level3[0], level3[1], level3[2]);
      level4[1] = carry_save_carry(level3[0], level3[1], level3[2]);
      level4[2] = level3[3];
      level4[3] = level3[4];

      level5[0] = carry_save_sum(level4[0], level4[1], level4[2]);
      level5[1] = carry_save_carry(level4[0], level4[1], level4[2]);
      level5[2] = level4[3];

      level6[0] = carry_save_sum(level5[0], level5[1], level5[2]);
      level6[1] = carry_save_carry(level5[0], level5[1], level5[2]);
    end

    assign total[o] = level6[0] + level6[1];
  end

  assign sum_real = total[0];
  assign sum_imag = total[1];

endmodule

`default_nettype wire
