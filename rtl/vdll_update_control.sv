module vdll_update_control #(
  parameter int NUM_CHANNELS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic tick,
  output logic tick_dump,
  input  logic run,
  input  logic gain_bank_next,
  input  logic sat_half_next,
  output logic gain_bank,
  output logic sat_half,
  output logic corr_buffer,
  output logic update_busy,
  output logic [31:0] tick_count,
  output logic [15:0] update_cycles,
  output logic [15:0] overrun_count,
  output logic update_done,
  output logic overrun,
  output logic engine_start,
  input  logic engine_load,
  input  logic dump_write,
  input  logic [6:0] dump_address,
  input  logic [31:0] dump_data,
  input  logic dump_done,
  input  logic bist_level,
  input  logic bist_busy,
  output logic bist_start,
  output logic bist_pending,
  input  logic bus_active,
  output logic [4:0] ram_hold,
  input  logic bus_request,
  input  logic [4:0] bus_select,
  input  logic bus_write,
  input  logic [7:0] bus_address,
  input  logic [63:0] bus_write_data,
  input  logic engine_filt_enable,
  input  logic engine_filt_write,
  input  logic [7:0] engine_filt_address,
  input  logic [63:0] engine_filt_write_data,
  input  logic engine_sat_enable,
  input  logic [7:0] engine_sat_address,
  input  logic engine_corr_enable,
  input  logic engine_corr_write,
  input  logic [7:0] engine_corr_address,
  input  logic [31:0] engine_corr_write_data,
  input  logic engine_gain_enable,
  input  logic [7:0] engine_gain_address,
  output logic [31:0] engine_gain_read_data,
  output logic gain0_enable,
  output logic gain0_write,
  output logic [7:0] gain0_address,
  output logic [31:0] gain0_write_data,
  input  logic [31:0] gain0_read_data,
  output logic gain1_enable,
  output logic gain1_write,
  output logic [7:0] gain1_address,
  output logic [31:0] gain1_write_data,
  input  logic [31:0] gain1_read_data,
  output logic sat_enable,
  output logic sat_write,
  output logic [7:0] sat_address,
  output logic [63:0] sat_write_data,
  output logic filt_enable,
  output logic filt_write,
  output logic [7:0] filt_address,
  output logic [63:0] filt_write_data,
  output logic corr_enable,
  output logic corr_write,
  output logic [7:0] corr_address,
  output logic [31:0] corr_write_data
);

  localparam int START_DELAY = 6 * NUM_CHANNELS + 5;

  logic tick_overrun;
  logic tick_accepted;
  logic update_starts;
  logic [6:0] start_countdown;
  logic [15:0] update_counter;
  logic [1:0] load_delay;
  logic dump_hold;
  logic bist_previous;
  logic bist_request;
  logic bist_rising;
  logic bist_wanted;
  logic engine_gain0;
  logic engine_gain1;
  logic corr_other_enable;
  logic corr_other_write;
  logic [7:0] corr_other_address;
  logic [31:0] corr_other_write_data;

  // tick decision
  assign tick_overrun = update_busy | bist_busy | bist_pending;
  assign tick_accepted = tick & !tick_overrun;
  assign tick_dump = tick_accepted;
  assign update_starts = tick_accepted & run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= 32'd0;
      overrun_count <= 16'd0;
      overrun <= 1'b0;
      gain_bank <= 1'b0;
      sat_half <= 1'b0;
      corr_buffer <= 1'b1;
    end else begin
      overrun <= tick & tick_overrun;
      if (tick) begin
        tick_count <= tick_count + 32'd1;
      end
      if (tick && tick_overrun && (overrun_count != 16'hFFFF)) begin
        overrun_count <= overrun_count + 16'd1;
      end
      if (tick_accepted) begin
        gain_bank <= gain_bank_next;
        sat_half <= sat_half_next;
        corr_buffer <= !corr_buffer;
      end
    end
  end

  // update from the tick to the load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_busy <= 1'b0;
      start_countdown <= 7'd0;
      engine_start <= 1'b0;
      update_counter <= 16'd0;
      update_cycles <= 16'd0;
      load_delay <= 2'd0;
      update_done <= 1'b0;
    end else begin
      engine_start <= start_countdown == 7'd1;
      if (update_starts) begin
        start_countdown <= 7'(START_DELAY);
      end else if (start_countdown != 7'd0) begin
        start_countdown <= start_countdown - 7'd1;
      end

      if (update_starts) begin
        update_busy <= 1'b1;
        update_counter <= 16'd2;
      end else if (update_done) begin
        update_busy <= 1'b0;
      end else if (update_busy) begin
        update_counter <= update_counter + 16'd1;
      end

      load_delay <= {load_delay[0], engine_load & update_busy};
      update_done <= load_delay[1];
      if (update_done) begin
        update_cycles <= update_counter;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_hold <= 1'b0;
    end else if (tick_accepted) begin
      dump_hold <= 1'b1;
    end else if (dump_done) begin
      dump_hold <= 1'b0;
    end
  end

  // Bus accesses wait while the engine or the dump owns a RAM. LOAD carries the sync
  // flag, so the engine's last RAM write has landed before the load.
  assign ram_hold[0] = update_busy & !gain_bank;
  assign ram_hold[1] = update_busy & gain_bank;
  assign ram_hold[2] = update_busy;
  assign ram_hold[3] = update_busy;
  assign ram_hold[4] = update_busy | dump_hold;

  // memory BIST starts between updates, dumps and bus accesses, and a tick while it waits is an overrun
  assign bist_rising = bist_level & !bist_previous & !bist_busy;
  assign bist_wanted = bist_request | bist_rising;
  assign bist_start = bist_wanted & !update_busy & !dump_hold & !bus_active;
  assign bist_pending = bist_wanted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_previous <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      bist_previous <= bist_level;
      bist_request <= bist_wanted & !bist_start;
    end
  end

  // the engine has priority, and the bus only uses a RAM that the engine leaves alone
  assign engine_gain0 = engine_gain_enable & !gain_bank;
  assign engine_gain1 = engine_gain_enable & gain_bank;

  assign gain0_enable = engine_gain0 | (bus_request & bus_select[0]);
  assign gain0_write = !engine_gain0 & bus_write;
  assign gain0_address = engine_gain0 ? engine_gain_address : bus_address;
  assign gain0_write_data = bus_write_data[31:0];

  assign gain1_enable = engine_gain1 | (bus_request & bus_select[1]);
  assign gain1_write = !engine_gain1 & bus_write;
  assign gain1_address = engine_gain1 ? engine_gain_address : bus_address;
  assign gain1_write_data = bus_write_data[31:0];

  assign engine_gain_read_data = gain_bank ? gain1_read_data : gain0_read_data;

  assign sat_enable = engine_sat_enable | (bus_request & bus_select[2]);
  assign sat_write = !engine_sat_enable & bus_write;
  assign sat_address = engine_sat_enable ? engine_sat_address : bus_address;
  assign sat_write_data = bus_write_data;

  assign filt_enable = engine_filt_enable | (bus_request & bus_select[3]);
  assign filt_write = engine_filt_enable ? engine_filt_write : bus_write;
  assign filt_address = engine_filt_enable ? engine_filt_address : bus_address;
  assign filt_write_data = engine_filt_enable ? engine_filt_write_data : bus_write_data;

  // the dump and the bus share one register in front of the corr port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corr_other_enable <= 1'b0;
      corr_other_write <= 1'b0;
    end else begin
      corr_other_enable <= dump_write | (bus_request & bus_select[4]);
      corr_other_write <= dump_write | bus_write;
    end
  end

  always_ff @(posedge clk) begin
    corr_other_address <= dump_write ? {corr_buffer, dump_address} : bus_address;
    corr_other_write_data <= dump_write ? dump_data : bus_write_data[31:0];
  end

  assign corr_enable = engine_corr_enable | corr_other_enable;
  assign corr_write = engine_corr_enable ? engine_corr_write : corr_other_write;
  assign corr_address = engine_corr_enable ? engine_corr_address : corr_other_address;
  assign corr_write_data = engine_corr_enable ? engine_corr_write_data : corr_other_write_data;

endmodule
