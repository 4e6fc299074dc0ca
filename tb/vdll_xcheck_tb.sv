`timescale 1ns/1ps

module vdll_xcheck_tb;

  localparam real PERIOD_NS = 7.27;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 100;

  logic clk_core = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;

  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic irq;
  logic clk_ctrl_out;
  logic [7:0] scan_out;
  logic bist_done;
  logic [4:0] bist_fail;

  logic [11:0] reported = '0;

  vdll_top dut (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .fe_sample_i(2'b00),
    .fe_sample_q(2'b00),
    .fe_sample_valid(1'b0),
    .fe_tick(1'b0),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(16'h0000),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'h0000_0000),
    .s_axi_wstrb(4'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_araddr(16'h0000),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .irq(irq),
    .clk_ctrl_out(clk_ctrl_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .bist_start(1'b0),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

  task automatic check(input int index, input string name, input logic [31:0] value, input int width);
    logic [31:0] bits;
    bits = value & ((64'd1 << width) - 1);
    if ((^bits) === 1'bx && !reported[index]) begin
      $display("XCHECK FAIL: %s is %0b after reset", name, bits);
      reported[index] = 1'b1;
    end
  endtask

  task automatic check_outputs();
    check(0, "s_axi_awready", 32'(s_axi_awready), 1);
    check(1, "s_axi_wready", 32'(s_axi_wready), 1);
    check(2, "s_axi_bresp", 32'(s_axi_bresp), 2);
    check(3, "s_axi_bvalid", 32'(s_axi_bvalid), 1);
    check(4, "s_axi_arready", 32'(s_axi_arready), 1);
    check(5, "s_axi_rdata", s_axi_rdata, 32);
    check(6, "s_axi_rresp", 32'(s_axi_rresp), 2);
    check(7, "s_axi_rvalid", 32'(s_axi_rvalid), 1);
    check(8, "irq", 32'(irq), 1);
    check(9, "clk_ctrl_out", 32'(clk_ctrl_out), 1);
    check(10, "bist_done", 32'(bist_done), 1);
    check(11, "bist_fail", 32'(bist_fail), 5);
  endtask

  initial begin
    // both resets low together for the minimum length, released after a falling edge
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    repeat (SETTLE_CYCLES) @(posedge clk_core);

    // both phases of clk_ctrl, sampled between core edges
    repeat (2) begin
      @(negedge clk_core);
      check_outputs();
      @(posedge clk_core);
      #(PERIOD_NS / 4.0);
      check_outputs();
    end

    if (reported == '0)
      $display("XCHECK PASS");
    $finish;
  end

endmodule
