module vdll_clock_divider (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  output logic phase,
  output logic clk_ctrl
);

  // phase is high in every core cycle that ends on a clk_ctrl edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  vdll_clock_gate u_gate (
    .clk(clk),
    .enable(phase),
    .test_enable(scan_en),
    .gated_clk(clk_ctrl)
  );

endmodule
