module vdll_multiplier (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic        pass,
  input  logic [63:0] pass_value,
  output logic [63:0] product
);

  localparam int DIGITS = 16;
  localparam int ROWS = DIGITS + 1;
  localparam int LEVELS = 6;

  // sign bits of the rows are inverted, so this constant restores their weight
  localparam logic [63:0] SIGN_CORRECTION = 64'hAAAA_AAAB_0000_0000;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  logic [32:0] multiplicand;
  logic [32:0] multiplier_bits;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negative;
  logic [63:0] partial_rows [0:ROWS-1];
  logic [63:0] negative_bits;
  logic [63:0] stage_sum;
  logic [63:0] stage_carry;
  logic        stage_clock;

  assign multiplicand = {a[31], a};
  assign multiplier_bits = {b, 1'b0};

  // radix-4 booth digits and partial products
  for (genvar digit = 0; digit < DIGITS; digit++) begin : booth
    logic [2:0] window;
    logic [32:0] selected;
    logic [32:0] row;

    assign window = multiplier_bits[2*digit +: 3];
    assign digit_one[digit] = window[1] ^ window[0];
    assign digit_two[digit] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    assign digit_negative[digit] = window[2];

    for (genvar column = 0; column < 33; column++) begin : select
      if (column == 0) begin : low
        assign selected[column] = digit_one[digit] & multiplicand[0];
      end else begin : high
        assign selected[column] = (digit_one[digit] & multiplicand[column])
            | (digit_two[digit] & multiplicand[column-1]);
      end
    end

    assign row = selected ^ {33{digit_negative[digit]}};
    assign partial_rows[digit] = 64'({~row[32], row[31:0]}) << (2 * digit);
    assign negative_bits[2*digit] = digit_negative[digit];
    assign negative_bits[2*digit+1] = 1'b0;
  end

  // the plus one of each negated row shares a row with the sign correction
  assign negative_bits[63:32] = '0;
  assign partial_rows[DIGITS] = negative_bits | SIGN_CORRECTION;

  // carry-save reduction, three rows to two at each level
  for (genvar level = 0; level <= LEVELS; level++) begin : reduce
    localparam int COUNT = rows_at(level);
    logic [63:0] rows [0:COUNT-1];
    if (level == 0) begin : booth_rows
      assign rows = partial_rows;
    end else begin : compressed_rows
      localparam int PREVIOUS = rows_at(level - 1);
      localparam int GROUPS = PREVIOUS / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : compress
        logic [63:0] x;
        logic [63:0] y;
        logic [63:0] z;
        assign x = reduce[level-1].rows[3*group];
        assign y = reduce[level-1].rows[3*group+1];
        assign z = reduce[level-1].rows[3*group+2];
        assign rows[2*group] = x ^ y ^ z;
        assign rows[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (genvar row = 3 * GROUPS; row < PREVIOUS; row++) begin : carry_over
        assign rows[2*GROUPS+row-3*GROUPS] = reduce[level-1].rows[row];
      end
    end
  end

  // carry-save register, loaded directly for a pass
  vdll_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_sum <= pass ? pass_value : reduce[LEVELS].rows[0];
    stage_carry <= pass ? 64'd0 : reduce[LEVELS].rows[1];
  end

  // final carry-propagate adder
  vdll_prefix_adder #(
    .WIDTH      (64),
    .BRENT_KUNG (1'b1)
  ) u_final_adder (
    .a        (stage_sum),
    .b        (stage_carry),
    .carry_in (1'b0),
    .sum      (product)
  );

endmodule
