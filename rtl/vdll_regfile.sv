module vdll_regfile #(
  parameter int NUM_CHANNELS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic phase,
  input  logic command_valid,
  input  logic command_write,
  input  logic [15:2] command_address,
  input  logic [31:0] command_data,
  output logic command_busy,
  output logic response_valid,
  output logic response_error,
  output logic [31:0] response_data,
  output logic interrupt_pending,
  output logic bus_active,
  output logic run,
  output logic gain_bank_next,
  output logic sat_half_next,
  input  logic update_busy,
  input  logic gain_bank,
  input  logic sat_half,
  input  logic corr_buffer,
  input  logic [31:0] tick_count,
  input  logic [15:0] update_cycles,
  input  logic [15:0] overrun_count,
  input  logic update_done,
  input  logic overrun,
  input  logic bist_busy,
  input  logic bist_pending,
  input  logic bist_done,
  input  logic [4:0] bist_fail,
  input  logic [4:0] ram_hold,
  output logic config_write,
  output logic [3:0] config_channel,
  output logic config_register,
  output logic [31:0] config_write_data,
  output logic [3:0] read_channel,
  output logic [1:0] read_register,
  input  logic [31:0] channel_read_data,
  output logic ram_request,
  output logic [4:0] ram_select,
  output logic ram_write,
  output logic [7:0] ram_address,
  output logic [63:0] ram_write_data,
  input  logic [31:0] gain0_read_data,
  input  logic [31:0] gain1_read_data,
  input  logic [63:0] sat_read_data,
  input  logic [63:0] filt_read_data,
  input  logic [31:0] corr_read_data
);

  localparam logic [31:0] IDENTITY = {16'h5644, 8'h01, 8'(NUM_CHANNELS)};

  localparam int RAM_GAIN0 = 0;
  localparam int RAM_GAIN1 = 1;
  localparam int RAM_SAT = 2;
  localparam int RAM_FILT = 3;
  localparam int RAM_CORR = 4;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_CHANNEL_READ,
    STATE_RAM_WAIT,
    STATE_RAM_READ,
    STATE_COMMIT
  } state_t;

  state_t state;
  logic command_strobe;

  logic target_register;
  logic target_channel;
  logic [4:0] target_ram;
  logic target_wide;
  logic high_half;
  logic [8:0] word_tag;

  logic [1:0] irq_status;
  logic [1:0] irq_enable;
  logic [1:0] irq_clear;
  logic [31:0] register_value;

  logic [31:0] write_stage_data;
  logic [8:0] write_stage_tag;
  logic write_stage_valid;
  logic [31:0] read_stage_data;
  logic [8:0] read_stage_tag;
  logic read_stage_valid;

  logic write_tag_match;
  logic read_tag_match;
  logic register_read_only;
  logic active_gain_write;
  logic ram_free;
  logic staged_only;
  logic [1:0] wait_count;
  logic ram_allowed;
  logic finish;
  logic finish_error;
  logic [31:0] finish_data;
  logic [63:0] ram_word;

  // a strobe from the control domain acts in the core cycle that ends on the next clk_ctrl edge
  assign command_strobe = command_valid & phase & (state == STATE_IDLE);
  assign bus_active = (state != STATE_IDLE) | command_strobe;

  // The address decode is registered. The slave holds the address until the response,
  // so the decode is settled by the time the strobe acts.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_register <= 1'b0;
      target_channel <= 1'b0;
      target_ram <= 5'd0;
    end else begin
      target_register <= command_address[15:5] == 11'd0;
      target_channel <= (command_address[15:8] == 8'h01)
                      && (command_address[7:4] < 4'(NUM_CHANNELS))
                      && (command_address[3:2] != 2'd3);
      target_ram[RAM_GAIN0] <= command_address[15:10] == 6'b000100;
      target_ram[RAM_GAIN1] <= command_address[15:10] == 6'b000101;
      target_ram[RAM_SAT] <= command_address[15:11] == 5'b00100;
      target_ram[RAM_FILT] <= command_address[15:11] == 5'b00110;
      target_ram[RAM_CORR] <= command_address[15:10] == 6'b010000;
    end
  end

  assign target_wide = target_ram[RAM_SAT] | target_ram[RAM_FILT];
  assign high_half = command_address[2];
  assign word_tag = {target_ram[RAM_FILT], command_address[10:3]};
  assign write_tag_match = write_stage_valid && (write_stage_tag == word_tag);
  assign read_tag_match = read_stage_valid && (read_stage_tag == word_tag);
  assign active_gain_write = command_write
                           && ((target_ram[RAM_GAIN0] && !gain_bank) || (target_ram[RAM_GAIN1] && gain_bank));
  assign ram_free = (ram_hold & target_ram) == 5'd0;
  assign staged_only = target_wide && (high_half != command_write);

  // register reads
  always_comb begin
    case (command_address[4:2])
      3'd0: register_value = IDENTITY;
      3'd1: register_value = {29'd0, sat_half_next, gain_bank_next, run};
      3'd2: register_value = {21'd0, corr_buffer, bist_fail, bist_done, bist_busy | bist_pending, sat_half, gain_bank, update_busy};
      3'd3: register_value = {30'd0, irq_status};
      3'd4: register_value = {30'd0, irq_enable};
      3'd5: register_value = tick_count;
      3'd6: register_value = {16'd0, update_cycles};
      default: register_value = {16'd0, overrun_count};
    endcase
  end

  assign register_read_only = (command_address[4:2] != 3'd1)
                           && (command_address[4:2] != 3'd3)
                           && (command_address[4:2] != 3'd4);

  always_comb begin
    case (1'b1)
      target_ram[RAM_GAIN0]: ram_word = {32'd0, gain0_read_data};
      target_ram[RAM_GAIN1]: ram_word = {32'd0, gain1_read_data};
      target_ram[RAM_SAT]: ram_word = sat_read_data;
      target_ram[RAM_FILT]: ram_word = filt_read_data;
      default: ram_word = {32'd0, corr_read_data};
    endcase
  end

  // channel register port
  assign config_channel = command_address[7:4];
  assign config_register = command_address[2];
  assign config_write_data = command_data;
  assign read_channel = command_address[7:4];
  assign read_register = command_address[3:2];

  // interrupt status, an event wins over a clear in the same cycle
  assign irq_clear = ((state == STATE_DECODE) && target_register && command_write && (command_address[4:2] == 3'd3))
                   ? command_data[1:0] : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= 2'd0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {overrun, update_done};
    end
  end

  assign interrupt_pending = |(irq_status & irq_enable);

  // command outcome, decided in the cycle whose closing edge performs the command
  always_comb begin
    finish = 1'b0;
    finish_error = 1'b0;
    finish_data = 32'd0;
    case (state)
      STATE_DECODE: begin
        if (target_register) begin
          finish = 1'b1;
          finish_error = command_write && register_read_only;
          finish_data = command_write ? 32'd0 : register_value;
        end else if (target_channel) begin
          finish = command_write && (command_address[3:2] == 2'd2);
          finish_error = 1'b1;
        end else if (!ram_allowed) begin
          finish = 1'b1;
          finish_error = 1'b1;
        end
      end

      STATE_CHANNEL_READ: begin
        finish = 1'b1;
        finish_data = channel_read_data;
      end

      STATE_RAM_WAIT: begin
        finish = ram_free && staged_only;
        finish_data = command_write ? 32'd0 : read_stage_data;
      end

      STATE_RAM_READ: begin
        finish = wait_count == 2'd0;
        finish_data = ram_word[31:0];
      end

      STATE_COMMIT: begin
        finish = wait_count == 2'd0;
      end

      default: begin
      end
    endcase
  end

  assign ram_allowed = (target_ram != 5'd0) && !bist_busy && !active_gain_write
                     && !(target_wide && high_half && !(command_write ? write_tag_match : read_tag_match));

  // The response stands until the next clk_ctrl edge and is not cleared by rst_n, so that a
  // command performed just before the core domain enters reset is still answered OKAY.
  always_ff @(posedge clk) begin
    response_valid <= finish | (response_valid & !phase);
    if (finish) begin
      response_error <= finish_error;
      response_data <= finish_data;
    end
  end

  // command sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      command_busy <= 1'b0;
      run <= 1'b0;
      gain_bank_next <= 1'b0;
      sat_half_next <= 1'b0;
      irq_enable <= 2'd0;
      config_write <= 1'b0;
      ram_request <= 1'b0;
      ram_select <= 5'd0;
      ram_write <= 1'b0;
      wait_count <= 2'd0;
      write_stage_valid <= 1'b0;
      read_stage_valid <= 1'b0;
    end else begin
      config_write <= 1'b0;
      ram_request <= 1'b0;
      if (finish) begin
        command_busy <= 1'b0;
        state <= STATE_IDLE;
      end
      case (state)
        STATE_IDLE: begin
          if (command_strobe) begin
            command_busy <= 1'b1;
            state <= STATE_DECODE;
          end
        end

        STATE_DECODE: begin
          if (target_register && command_write && (command_address[4:2] == 3'd1)) begin
            run <= command_data[0];
            gain_bank_next <= command_data[1];
            sat_half_next <= command_data[2];
          end
          if (target_register && command_write && (command_address[4:2] == 3'd4)) begin
            irq_enable <= command_data[1:0];
          end
          if (target_channel && !(command_write && (command_address[3:2] == 2'd2))) begin
            config_write <= command_write;
            wait_count <= 2'd0;
            if (command_write) begin
              state <= STATE_COMMIT;
            end else begin
              state <= STATE_CHANNEL_READ;
            end
          end
          if (!target_register && !target_channel && ram_allowed) begin
            state <= STATE_RAM_WAIT;
          end
        end

        // waits while the engine or the dump owns the RAM
        STATE_RAM_WAIT: begin
          if (ram_free) begin
            if (staged_only) begin
              write_stage_valid <= write_stage_valid | command_write;
              read_stage_valid <= read_stage_valid & command_write;
            end else begin
              ram_request <= 1'b1;
              ram_select <= target_ram;
              ram_write <= command_write;
              write_stage_valid <= write_stage_valid & !(command_write & target_wide);
              if (command_write) begin
                wait_count <= {1'b0, target_ram[RAM_CORR]};
                state <= STATE_COMMIT;
              end else begin
                wait_count <= 2'd3;
                state <= STATE_RAM_READ;
              end
            end
          end
        end

        // the corr port has one more register in front of it, so every read waits for it
        STATE_RAM_READ: begin
          wait_count <= wait_count - 2'd1;
          if (finish && target_wide) begin
            read_stage_valid <= 1'b1;
          end
        end

        // a write is answered in the cycle in which the RAM or the channel takes it
        STATE_COMMIT: begin
          wait_count <= wait_count - 2'd1;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // staging registers and the bus request
  always_ff @(posedge clk) begin
    if ((state == STATE_RAM_WAIT) && ram_free && staged_only && command_write) begin
      write_stage_data <= command_data;
      write_stage_tag <= word_tag;
    end
    if ((state == STATE_RAM_READ) && finish && target_wide) begin
      read_stage_data <= ram_word[63:32];
      read_stage_tag <= word_tag;
    end
    if ((state == STATE_RAM_WAIT) && ram_free && !staged_only) begin
      ram_address <= target_wide ? command_address[10:3] : command_address[9:2];
      ram_write_data <= {command_data, target_wide ? write_stage_data : command_data};
    end
  end

endmodule
