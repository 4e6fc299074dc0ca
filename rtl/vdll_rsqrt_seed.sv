module vdll_rsqrt_seed (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [47:0] x,
  output logic [30:0] mantissa,
  output logic [29:0] estimate,
  output logic [4:0]  exponent
);

  logic        positive;
  logic [5:0]  leading_bit;
  logic [4:0]  half_exponent;
  logic [75:0] scaled;
  logic [30:0] normalized;
  logic [3:0]  table_index;
  logic [29:0] table_value;
  logic        seed_clock;

  assign positive = ~x[47] & (|x[46:0]);

  // highest set bit
  always_comb begin
    leading_bit = '0;
    for (int position = 1; position < 47; position++) begin
      if (x[position]) begin
        leading_bit = 6'(position);
      end
    end
  end

  // m = x / 4^k in 3.29
  assign half_exponent = leading_bit[5:1];
  assign scaled = {x[46:0], 29'd0} >> {half_exponent, 1'b0};
  assign normalized = scaled[30:0];

  // odd exponents select the upper half of the table
  assign table_index = leading_bit[0] ? {1'b1, normalized[29:27]} : {1'b0, normalized[28:26]};

  // round(2^31 / (sqrt(lo) + sqrt(hi))) over each mantissa interval
  always_comb begin
    case (table_index)
      4'd0:  table_value = 30'd1042133816;
      4'd1:  table_value = 30'd985674670;
      4'd2:  table_value = 30'd937504623;
      4'd3:  table_value = 30'd895774381;
      4'd4:  table_value = 30'd859165378;
      4'd5:  table_value = 30'd826708656;
      4'd6:  table_value = 30'd797674009;
      4'd7:  table_value = 30'd771499282;
      4'd8:  table_value = 30'd736899888;
      4'd9:  table_value = 30'd696977243;
      4'd10: table_value = 30'd662915876;
      4'd11: table_value = 30'd633408139;
      4'd12: table_value = 30'd607521665;
      4'd13: table_value = 30'd584571297;
      4'd14: table_value = 30'd564040701;
      default: table_value = 30'd545532374;
    endcase
  end

  vdll_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (seed_clock)
  );

  always_ff @(posedge seed_clock) begin
    mantissa <= positive ? normalized : '0;
    estimate <= positive ? table_value : '0;
    exponent <= positive ? half_exponent : '0;
  end

endmodule
