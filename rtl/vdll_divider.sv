module vdll_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic        mode,
  input  logic [47:0] numerator,
  input  logic [47:0] denominator,
  output logic [31:0] quotient
);

  localparam logic [5:0] STEP_NUMERATOR = 6'd0;
  localparam logic [5:0] STEP_DENOMINATOR = 6'd1;
  localparam logic [5:0] STEP_COMPARE = 6'd2;
  localparam logic [5:0] STEP_SIGN = 6'd34;

  logic        active;
  logic [5:0]  step;
  logic [47:0] remainder;
  logic [47:0] divisor;
  logic        negative;
  logic        zero;
  logic        overflow;
  logic [48:0] minuend;
  logic [48:0] subtrahend;
  logic [48:0] difference;
  logic        fits;
  logic        work_clock;

  // one shared subtractor: absolute values, compare, 31 quotient bits, sign
  always_comb begin
    case (step)
      STEP_NUMERATOR: begin
        minuend = '0;
        subtrahend = {remainder[47], remainder};
      end
      STEP_DENOMINATOR: begin
        minuend = '0;
        subtrahend = {divisor[47], divisor};
      end
      STEP_COMPARE: begin
        minuend = {1'b0, remainder};
        subtrahend = {1'b0, divisor};
      end
      STEP_SIGN: begin
        minuend = '0;
        subtrahend = {18'd0, quotient[30:0]};
      end
      default: begin
        minuend = {remainder, 1'b0};
        subtrahend = {1'b0, divisor};
      end
    endcase
  end

  vdll_prefix_adder #(
    .WIDTH      (49),
    .BRENT_KUNG (1'b1)
  ) u_subtractor (
    .a        (minuend),
    .b        (~subtrahend),
    .carry_in (1'b1),
    .sum      (difference)
  );

  assign fits = ~difference[48];

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= '0;
    end else if (start) begin
      active <= 1'b1;
      step <= '0;
    end else if (active) begin
      active <= step != STEP_SIGN;
      step <= step + 6'd1;
    end
  end

  vdll_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (start | active),
    .test_enable (scan_en),
    .gated_clk   (work_clock)
  );

  // quotient bits shift into the quotient register itself, because a program never reads Q during a division
  always_ff @(posedge work_clock) begin
    if (start) begin
      remainder <= numerator;
      divisor <= denominator;
      negative <= numerator[47] ^ (mode & denominator[47]);
      zero <= (numerator == '0) | (~mode & (denominator[47] | (denominator == '0)));
    end else begin
      case (step)
        STEP_NUMERATOR: begin
          if (remainder[47]) begin
            remainder <= difference[47:0];
          end
        end
        STEP_DENOMINATOR: begin
          if (divisor[47]) begin
            divisor <= difference[47:0];
          end
        end
        STEP_COMPARE: begin
          overflow <= fits;
        end
        STEP_SIGN: begin
          if (zero) begin
            quotient <= '0;
          end else if (overflow) begin
            quotient <= negative ? 32'h8000_0001 : 32'h7FFF_FFFF;
          end else if (negative) begin
            quotient <= difference[31:0];
          end else begin
            quotient <= {1'b0, quotient[30:0]};
          end
        end
        default: begin
          remainder <= fits ? difference[47:0] : {remainder[46:0], 1'b0};
          quotient <= {quotient[30:0], fits};
        end
      endcase
    end
  end

endmodule
