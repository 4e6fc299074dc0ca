module vdll_ca_code (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       load,
  input  logic [9:0] chip_init,
  input  logic [9:0] g1_init,
  input  logic [9:0] g2_init,
  input  logic [4:0] prn,
  input  logic       advance,
  output logic       early,
  output logic       prompt,
  output logic       late,
  output logic       half_chip,
  output logic [9:0] chip_count
);

  logic [9:0] g1;
  logic [9:0] g2;
  logic [9:0] selector;
  logic       chip_value;
  logic       half_clk;
  logic       chip_clk;

  function automatic logic [9:0] stages(input int a, input int b);
    return (10'd1 << (a - 1)) | (10'd1 << (b - 1));
  endfunction

  // G2 phase selector, IS-GPS-200 Table 3-Ia (PRN 32 is code 0)
  always_comb begin
    case (prn)
      5'd1:    selector = stages(2, 6);
      5'd2:    selector = stages(3, 7);
      5'd3:    selector = stages(4, 8);
      5'd4:    selector = stages(5, 9);
      5'd5:    selector = stages(1, 9);
      5'd6:    selector = stages(2, 10);
      5'd7:    selector = stages(1, 8);
      5'd8:    selector = stages(2, 9);
      5'd9:    selector = stages(3, 10);
      5'd10:   selector = stages(2, 3);
      5'd11:   selector = stages(3, 4);
      5'd12:   selector = stages(5, 6);
      5'd13:   selector = stages(6, 7);
      5'd14:   selector = stages(7, 8);
      5'd15:   selector = stages(8, 9);
      5'd16:   selector = stages(9, 10);
      5'd17:   selector = stages(1, 4);
      5'd18:   selector = stages(2, 5);
      5'd19:   selector = stages(3, 6);
      5'd20:   selector = stages(4, 7);
      5'd21:   selector = stages(5, 8);
      5'd22:   selector = stages(6, 9);
      5'd23:   selector = stages(1, 3);
      5'd24:   selector = stages(4, 6);
      5'd25:   selector = stages(5, 7);
      5'd26:   selector = stages(6, 8);
      5'd27:   selector = stages(7, 9);
      5'd28:   selector = stages(8, 10);
      5'd29:   selector = stages(1, 6);
      5'd30:   selector = stages(2, 7);
      5'd31:   selector = stages(3, 8);
      default: selector = stages(4, 9);
    endcase
  end

  assign chip_value = g1[9] ^ (^(g2 & selector));

  // taps move on every half-chip step, the generator on every second one
  vdll_clock_gate u_half_gate (
    .clk         (clk),
    .enable      (load | advance),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  vdll_clock_gate u_chip_gate (
    .clk         (clk),
    .enable      (load | (advance & half_chip)),
    .test_enable (scan_en),
    .gated_clk   (chip_clk)
  );

  // taps and half-chip bit
  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      early <= 1'b0;
      prompt <= 1'b0;
      late <= 1'b0;
      half_chip <= 1'b0;
    end else if (load) begin
      early <= 1'b0;
      prompt <= 1'b0;
      late <= 1'b0;
      half_chip <= 1'b0;
    end else begin
      late <= prompt;
      prompt <= early;
      early <= chip_value;
      half_chip <= ~half_chip;
    end
  end

  // generator and chip count
  always_ff @(posedge chip_clk or negedge rst_n) begin
    if (!rst_n) begin
      g1 <= '0;
      g2 <= '0;
      chip_count <= '0;
    end else if (load) begin
      g1 <= g1_init;
      g2 <= g2_init;
      chip_count <= chip_init;
    end else begin
      g1 <= {g1[8:0], g1[2] ^ g1[9]};
      g2 <= {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
      chip_count <= (chip_count == 10'd1022) ? 10'd0 : chip_count + 10'd1;
    end
  end

endmodule
