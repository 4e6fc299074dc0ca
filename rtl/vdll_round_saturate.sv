module vdll_round_saturate (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        shift_enable,
  input  logic [71:0] accumulator,
  input  logic [6:0]  shift,
  input  logic        round_enable,
  input  logic        format_enable,
  input  logic        narrow,
  input  logic        clear,
  output logic [47:0] result
);

  localparam logic [47:0] MAX48 = {1'b0, {47{1'b1}}};
  localparam logic [47:0] MIN48 = {1'b1, {47{1'b0}}};
  localparam logic [47:0] MAX32 = {17'd0, {31{1'b1}}};
  localparam logic [47:0] MIN32 = {{17{1'b1}}, 31'd0};

  logic [72:0] extended;
  logic [72:0] shifted;
  logic [70:0] below_guard;
  logic        shift_clock;
  logic [47:0] quotient;
  logic        quotient_negative;
  logic        quotient_fits;
  logic        guard;
  logic        sticky;
  logic        increment;
  logic [47:0] incremented;
  logic        round_clock;
  logic [47:0] rounded;
  logic        narrow_fits;
  logic        format_clock;

  // arithmetic shift, the guard bit falls out at the bottom
  assign extended = {accumulator, 1'b0};
  assign shifted = signed'(extended) >>> shift;

  for (genvar position = 0; position < 71; position++) begin : sticky_mask
    assign below_guard[position] = shift > 7'(position + 1);
  end

  vdll_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (shift_enable),
    .test_enable (scan_en),
    .gated_clk   (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    quotient <= shifted[48:1];
    quotient_negative <= shifted[72];
    quotient_fits <= (&shifted[72:48]) | ~(|shifted[72:48]);
    guard <= shifted[0];
    sticky <= |(accumulator[70:0] & below_guard);
  end

  // round half to even, saturate to 48 bits
  assign increment = guard & (sticky | quotient[0]);

  vdll_prefix_adder #(
    .WIDTH      (48),
    .BRENT_KUNG (1'b1)
  ) u_incrementer (
    .a        (quotient),
    .b        (48'd0),
    .carry_in (increment),
    .sum      (incremented)
  );

  vdll_clock_gate u_round_gate (
    .clk         (clk),
    .enable      (round_enable),
    .test_enable (scan_en),
    .gated_clk   (round_clock)
  );

  always_ff @(posedge round_clock) begin
    if (!quotient_fits) begin
      rounded <= quotient_negative ? MIN48 : MAX48;
    end else if (~quotient[47] & incremented[47]) begin
      rounded <= MAX48;
    end else begin
      rounded <= incremented;
    end
  end

  // 32-bit destination and invalid channel
  assign narrow_fits = (&rounded[47:31]) | ~(|rounded[47:31]);

  vdll_clock_gate u_format_gate (
    .clk         (clk),
    .enable      (format_enable),
    .test_enable (scan_en),
    .gated_clk   (format_clock)
  );

  always_ff @(posedge format_clock) begin
    if (clear) begin
      result <= '0;
    end else if (narrow & ~narrow_fits) begin
      result <= rounded[47] ? MIN32 : MAX32;
    end else begin
      result <= rounded;
    end
  end

endmodule
