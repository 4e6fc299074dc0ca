module vdll_top #(
  parameter int NUM_CHANNELS = 8
) (
  input  logic clk_core,
  input  logic rst_n,
  input  logic [1:0] fe_sample_i,
  input  logic [1:0] fe_sample_q,
  input  logic fe_sample_valid,
  input  logic fe_tick,
  input  logic s_axi_aresetn,
  input  logic [15:0] s_axi_awaddr,
  input  logic s_axi_awvalid,
  output logic s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0] s_axi_wstrb,
  input  logic s_axi_wvalid,
  output logic s_axi_wready,
  output logic [1:0] s_axi_bresp,
  output logic s_axi_bvalid,
  input  logic s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic s_axi_arvalid,
  output logic s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0] s_axi_rresp,
  output logic s_axi_rvalid,
  input  logic s_axi_rready,
  output logic irq,
  output logic clk_ctrl_out,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,
  input  logic bist_start,
  output logic bist_done,
  output logic [4:0] bist_fail
);

  // The engine's load is delayed so that the channels step with the new rate words from the
  // sample taken in cycle LOAD issue + 4 on, as the update timing requires.
  localparam int LOAD_DELAY = 4;

  logic clk_ctrl;
  logic ctrl_phase;
  logic divider_reset_n;
  logic core_reset_n;
  logic bus_reset_n;
  logic core_ready;

  logic [1:0] sample_i;
  logic [1:0] sample_q;
  logic sample_valid;
  logic tick;
  logic bist_level;

  logic command_valid;
  logic command_write;
  logic [15:2] command_address;
  logic [31:0] command_data;
  logic command_busy;
  logic response_valid;
  logic response_error;
  logic [31:0] response_data;
  logic interrupt_pending;
  logic bus_active;

  logic run;
  logic gain_bank_next;
  logic sat_half_next;
  logic gain_bank;
  logic sat_half;
  logic corr_buffer;
  logic update_busy;
  logic [31:0] tick_count;
  logic [15:0] update_cycles;
  logic [15:0] overrun_count;
  logic update_done;
  logic overrun;
  logic tick_dump;
  logic [4:0] ram_hold;

  logic config_write;
  logic [3:0] config_channel;
  logic config_register;
  logic [31:0] config_write_data;
  logic [3:0] read_channel;
  logic [1:0] read_register;
  logic [31:0] channel_read_data;
  logic [NUM_CHANNELS-1:0] channel_valid;
  logic dump_write;
  logic [6:0] dump_address;
  logic [31:0] dump_data;
  logic dump_done;

  logic bus_request;
  logic [4:0] bus_select;
  logic bus_write;
  logic [7:0] bus_address;
  logic [63:0] bus_write_data;

  logic engine_start;
  logic engine_filt_enable;
  logic engine_filt_write;
  logic [7:0] engine_filt_address;
  logic [63:0] engine_filt_write_data;
  logic engine_sat_enable;
  logic [7:0] engine_sat_address;
  logic engine_corr_enable;
  logic engine_corr_write;
  logic [7:0] engine_corr_address;
  logic [31:0] engine_corr_write_data;
  logic engine_gain_enable;
  logic [7:0] engine_gain_address;
  logic [31:0] engine_gain_read_data;
  logic rate_write;
  logic rate_select;
  logic [3:0] rate_channel;
  logic [31:0] rate_data;
  logic engine_load;
  logic [LOAD_DELAY-1:0] load_pipeline;

  logic gain0_enable;
  logic gain0_write;
  logic [7:0] gain0_address;
  logic [31:0] gain0_write_data;
  logic [31:0] gain0_read_data;
  logic gain1_enable;
  logic gain1_write;
  logic [7:0] gain1_address;
  logic [31:0] gain1_write_data;
  logic [31:0] gain1_read_data;
  logic sat_enable;
  logic sat_write;
  logic [7:0] sat_address;
  logic [63:0] sat_write_data;
  logic [63:0] sat_read_data;
  logic filt_enable;
  logic filt_write;
  logic [7:0] filt_address;
  logic [63:0] filt_write_data;
  logic [63:0] filt_read_data;
  logic corr_enable;
  logic corr_write;
  logic [7:0] corr_address;
  logic [31:0] corr_write_data;
  logic [31:0] corr_read_data;

  logic bist_grant;
  logic bist_pending;
  logic bist_mode;
  logic bist_access;
  logic bist_write;
  logic [7:0] bist_address;
  logic bist_data;
  logic bist_busy;

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // clocks and resets
  vdll_reset_control u_reset_control (
    .clk(clk_core),
    .clk_ctrl(clk_ctrl),
    .rst_n(rst_n),
    .bus_rst_n(s_axi_aresetn),
    .test_mode(test_mode),
    .divider_reset_n(divider_reset_n),
    .core_reset_n(core_reset_n),
    .bus_reset_n(bus_reset_n),
    .core_ready(core_ready)
  );

  vdll_clock_divider u_clock_divider (
    .clk(clk_core),
    .rst_n(divider_reset_n),
    .scan_en(scan_en),
    .phase(ctrl_phase),
    .clk_ctrl(clk_ctrl)
  );

  assign clk_ctrl_out = clk_ctrl;

  // front end and BIST request registers at the pins
  always_ff @(posedge clk_core) begin
    sample_i <= fe_sample_i;
    sample_q <= fe_sample_q;
  end

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sample_valid <= 1'b0;
      tick <= 1'b0;
      bist_level <= 1'b0;
    end else begin
      sample_valid <= fe_sample_valid;
      tick <= fe_tick;
      bist_level <= bist_start;
    end
  end

  // bus slave
  vdll_axi_slave u_axi_slave (
    .clk(clk_ctrl),
    .rst_n(bus_reset_n),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .core_ready(core_ready),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .command_busy(command_busy),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_data(response_data),
    .interrupt_pending(interrupt_pending)
  );

  vdll_regfile #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) u_regfile (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .phase(ctrl_phase),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_address(command_address),
    .command_data(command_data),
    .command_busy(command_busy),
    .response_valid(response_valid),
    .response_error(response_error),
    .response_data(response_data),
    .interrupt_pending(interrupt_pending),
    .bus_active(bus_active),
    .run(run),
    .gain_bank_next(gain_bank_next),
    .sat_half_next(sat_half_next),
    .update_busy(update_busy),
    .gain_bank(gain_bank),
    .sat_half(sat_half),
    .corr_buffer(corr_buffer),
    .tick_count(tick_count),
    .update_cycles(update_cycles),
    .overrun_count(overrun_count),
    .update_done(update_done),
    .overrun(overrun),
    .bist_busy(bist_busy),
    .bist_pending(bist_pending),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .ram_hold(ram_hold),
    .config_write(config_write),
    .config_channel(config_channel),
    .config_register(config_register),
    .config_write_data(config_write_data),
    .read_channel(read_channel),
    .read_register(read_register),
    .channel_read_data(channel_read_data),
    .ram_request(bus_request),
    .ram_select(bus_select),
    .ram_write(bus_write),
    .ram_address(bus_address),
    .ram_write_data(bus_write_data),
    .gain0_read_data(gain0_read_data),
    .gain1_read_data(gain1_read_data),
    .sat_read_data(sat_read_data),
    .filt_read_data(filt_read_data),
    .corr_read_data(corr_read_data)
  );

  // tick handling and RAM owners
  vdll_update_control #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) u_update_control (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .tick(tick),
    .tick_dump(tick_dump),
    .run(run),
    .gain_bank_next(gain_bank_next),
    .sat_half_next(sat_half_next),
    .gain_bank(gain_bank),
    .sat_half(sat_half),
    .corr_buffer(corr_buffer),
    .update_busy(update_busy),
    .tick_count(tick_count),
    .update_cycles(update_cycles),
    .overrun_count(overrun_count),
    .update_done(update_done),
    .overrun(overrun),
    .engine_start(engine_start),
    .engine_load(engine_load),
    .dump_write(dump_write),
    .dump_address(dump_address),
    .dump_data(dump_data),
    .dump_done(dump_done),
    .bist_level(bist_level),
    .bist_busy(bist_busy),
    .bist_start(bist_grant),
    .bist_pending(bist_pending),
    .bus_active(bus_active),
    .ram_hold(ram_hold),
    .bus_request(bus_request),
    .bus_select(bus_select),
    .bus_write(bus_write),
    .bus_address(bus_address),
    .bus_write_data(bus_write_data),
    .engine_filt_enable(engine_filt_enable),
    .engine_filt_write(engine_filt_write),
    .engine_filt_address(engine_filt_address),
    .engine_filt_write_data(engine_filt_write_data),
    .engine_sat_enable(engine_sat_enable),
    .engine_sat_address(engine_sat_address),
    .engine_corr_enable(engine_corr_enable),
    .engine_corr_write(engine_corr_write),
    .engine_corr_address(engine_corr_address),
    .engine_corr_write_data(engine_corr_write_data),
    .engine_gain_enable(engine_gain_enable),
    .engine_gain_address(engine_gain_address),
    .engine_gain_read_data(engine_gain_read_data),
    .gain0_enable(gain0_enable),
    .gain0_write(gain0_write),
    .gain0_address(gain0_address),
    .gain0_write_data(gain0_write_data),
    .gain0_read_data(gain0_read_data),
    .gain1_enable(gain1_enable),
    .gain1_write(gain1_write),
    .gain1_address(gain1_address),
    .gain1_write_data(gain1_write_data),
    .gain1_read_data(gain1_read_data),
    .sat_enable(sat_enable),
    .sat_write(sat_write),
    .sat_address(sat_address),
    .sat_write_data(sat_write_data),
    .filt_enable(filt_enable),
    .filt_write(filt_write),
    .filt_address(filt_address),
    .filt_write_data(filt_write_data),
    .corr_enable(corr_enable),
    .corr_write(corr_write),
    .corr_address(corr_address),
    .corr_write_data(corr_write_data)
  );

  // channels
  vdll_channel_bank #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) u_channel_bank (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .sample_valid(sample_valid),
    .tick(tick),
    .tick_dump(tick_dump),
    .bist_clear(bist_grant),
    .config_write(config_write),
    .config_channel(config_channel),
    .config_register(config_register),
    .config_write_data(config_write_data),
    .read_channel(read_channel),
    .read_register(read_register),
    .read_data(channel_read_data),
    .channel_valid(channel_valid),
    .dump_write(dump_write),
    .dump_address(dump_address),
    .dump_data(dump_data),
    .dump_done(dump_done),
    .rate_write(rate_write),
    .rate_select(rate_select),
    .rate_channel(rate_channel),
    .rate_data(rate_data),
    .load(load_pipeline[LOAD_DELAY-1])
  );

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      load_pipeline <= '0;
    end else begin
      load_pipeline <= {load_pipeline[LOAD_DELAY-2:0], engine_load};
    end
  end

  // filter engine
  vdll_engine #(
    .NUM_CHANNELS(NUM_CHANNELS)
  ) u_engine (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .start(engine_start),
    .busy(),
    .sat_half(sat_half),
    .corr_buffer(corr_buffer),
    .channel_valid(channel_valid),
    .filt_enable(engine_filt_enable),
    .filt_write(engine_filt_write),
    .filt_address(engine_filt_address),
    .filt_write_data(engine_filt_write_data),
    .filt_read_data(filt_read_data),
    .sat_enable(engine_sat_enable),
    .sat_address(engine_sat_address),
    .sat_read_data(sat_read_data),
    .corr_enable(engine_corr_enable),
    .corr_write(engine_corr_write),
    .corr_address(engine_corr_address),
    .corr_write_data(engine_corr_write_data),
    .corr_read_data(corr_read_data),
    .gain_enable(engine_gain_enable),
    .gain_address(engine_gain_address),
    .gain_read_data(engine_gain_read_data),
    .rate_write(rate_write),
    .rate_select(rate_select),
    .rate_channel(rate_channel),
    .rate_data(rate_data),
    .load(engine_load)
  );

  // memories and their BIST
  vdll_sram_256x32 u_gain0_ram (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .enable(gain0_enable),
    .write(gain0_write),
    .address(gain0_address),
    .write_data(gain0_write_data),
    .read_data(gain0_read_data),
    .bist_mode(bist_mode),
    .bist_enable(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data({32{bist_data}})
  );

  vdll_sram_256x32 u_gain1_ram (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .enable(gain1_enable),
    .write(gain1_write),
    .address(gain1_address),
    .write_data(gain1_write_data),
    .read_data(gain1_read_data),
    .bist_mode(bist_mode),
    .bist_enable(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data({32{bist_data}})
  );

  vdll_sram_256x64 u_sat_ram (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .enable(sat_enable),
    .write(sat_write),
    .address(sat_address),
    .write_data(sat_write_data),
    .read_data(sat_read_data),
    .bist_mode(bist_mode),
    .bist_enable(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data({64{bist_data}})
  );

  vdll_sram_256x64 u_filt_ram (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .enable(filt_enable),
    .write(filt_write),
    .address(filt_address),
    .write_data(filt_write_data),
    .read_data(filt_read_data),
    .bist_mode(bist_mode),
    .bist_enable(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data({64{bist_data}})
  );

  vdll_sram_256x32 u_corr_ram (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .enable(corr_enable),
    .write(corr_write),
    .address(corr_address),
    .write_data(corr_write_data),
    .read_data(corr_read_data),
    .bist_mode(bist_mode),
    .bist_enable(bist_access),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_write_data({32{bist_data}})
  );

  vdll_mem_bist u_mem_bist (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .start(bist_grant),
    .bist_mode(bist_mode),
    .access_enable(bist_access),
    .access_write(bist_write),
    .access_address(bist_address),
    .access_data(bist_data),
    .gain0_read_data(gain0_read_data),
    .gain1_read_data(gain1_read_data),
    .sat_read_data(sat_read_data),
    .filt_read_data(filt_read_data),
    .corr_read_data(corr_read_data),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail)
  );

endmodule
