module vdll_sync (
  input  logic clk,
  input  logic data,
  output logic synchronized
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= data;
    synchronized <= first_stage;
  end

endmodule
