module vdll_sram_256x64 (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic write,
  input  logic [7:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic bist_mode,
  input  logic bist_enable,
  input  logic bist_write,
  input  logic [7:0] bist_address,
  input  logic [63:0] bist_write_data
);

  logic bist_select;
  logic bist_settled;
  logic functional_open;
  logic bist_open;
  logic macro_enable;
  logic macro_bist_enable;
  logic read_pending;
  logic [63:0] macro_read_data;

  // A_BIST_EN follows bist_mode one cycle later. Both ports stay idle in the cycle
  // before and the cycle after it changes, as the macro requires. These two
  // registers have no reset so that a reset during BIST still gets its guard cycles.
  always_ff @(posedge clk) begin
    bist_select <= bist_mode;
    bist_settled <= bist_select;
  end

  assign functional_open = !(bist_mode | bist_select | bist_settled);
  assign bist_open = bist_mode & bist_select & bist_settled;
  assign macro_enable = enable & functional_open;
  assign macro_bist_enable = bist_enable & bist_open;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_enable),
    .A_WEN(write),
    .A_REN(!write),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_read_data),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_select),
    .A_BIST_MEN(macro_bist_enable),
    .A_BIST_WEN(bist_write),
    .A_BIST_REN(!bist_write),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_write_data),
    .A_BIST_BM({64{1'b1}})
  );

  // read capture at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (macro_enable & !write) | (macro_bist_enable & !bist_write);
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= macro_read_data;
    end
  end

endmodule
