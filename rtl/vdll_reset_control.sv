module vdll_reset_control (
  input  logic clk,
  input  logic clk_ctrl,
  input  logic rst_n,
  input  logic bus_rst_n,
  input  logic test_mode,
  output logic divider_reset_n,
  output logic core_reset_n,
  output logic bus_reset_n,
  output logic core_ready
);

  logic divider_released;
  logic [1:0] settle;
  logic core_asserted;
  logic bus_released;
  logic bus_hold;

  // the divider runs while either reset is released
  vdll_sync u_divider_sync (
    .clk(clk),
    .data(rst_n | bus_rst_n),
    .synchronized(divider_released)
  );

  // the scan chains pass through these registers, so rst_n bypasses the synchronizers in test mode
  assign divider_reset_n = test_mode ? rst_n : divider_released;

  // both domains stay in reset for four core cycles after the divider restarts
  always_ff @(posedge clk or negedge divider_reset_n) begin
    if (!divider_reset_n) begin
      settle <= 2'b00;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  // The synchronizer carries the asserted state as 1, so that a simulation starting
  // from zeros still sees the core reset fall.
  vdll_sync u_core_sync (
    .clk(clk),
    .data(!(rst_n & settle[1])),
    .synchronized(core_asserted)
  );

  assign core_reset_n = test_mode ? rst_n : !core_asserted;

  // the bus slave's view of the core reset, kept off the reset tree
  assign core_ready = !core_asserted;

  vdll_sync u_bus_sync (
    .clk(clk),
    .data(bus_rst_n),
    .synchronized(bus_released)
  );

  // the bus reset moves on clk_ctrl edges only, so the bus outputs keep their budget
  always_ff @(posedge clk_ctrl or negedge divider_reset_n) begin
    if (!divider_reset_n) begin
      bus_hold <= 1'b1;
    end else begin
      bus_hold <= !(bus_released & settle[1]);
    end
  end

  assign bus_reset_n = test_mode ? rst_n : !bus_hold;

endmodule
