module vdll_channel_bank #(
  parameter int NUM_CHANNELS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              sample_i,
  input  logic [1:0]              sample_q,
  input  logic                    sample_valid,
  input  logic                    tick,
  input  logic                    tick_dump,
  input  logic                    bist_clear,
  input  logic                    config_write,
  input  logic [3:0]              config_channel,
  input  logic                    config_register,
  input  logic [31:0]             config_write_data,
  input  logic [3:0]              read_channel,
  input  logic [1:0]              read_register,
  output logic [31:0]             read_data,
  output logic [NUM_CHANNELS-1:0] channel_valid,
  output logic                    dump_write,
  output logic [6:0]              dump_address,
  output logic [31:0]             dump_data,
  output logic                    dump_done,
  input  logic                    rate_write,
  input  logic                    rate_select,
  input  logic [3:0]              rate_channel,
  input  logic [31:0]             rate_data,
  input  logic                    load
);

  logic [1:0]       centre_i;
  logic [1:0]       centre_q;
  logic             centre_valid;
  logic             centre_tick;
  logic             centre_dump;
  logic             centre_load;
  logic             local_tick;
  logic             local_dump;
  logic             interval_end;
  logic             interval_dump;
  logic             dump_start;
  logic             sample_clk;
  logic             rate_clk;
  logic             rate_write_held;
  logic             rate_select_held;
  logic [3:0]       rate_channel_held;
  logic [31:0]      rate_data_held;
  logic             dump_active;
  logic [3:0]       dump_channel;
  logic [2:0]       dump_select;
  logic [19:0]      dump_value;
  logic [31:0]      read_selected;

  logic [3:0][31:0] channel_words [16];
  logic [19:0]      dump_words [NUM_CHANNELS];

  // centre stage of the sample, tick and load trees, and the channels' tick timing
  vdll_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (sample_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    centre_i <= sample_i;
    centre_q <= sample_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_valid <= 1'b0;
      centre_tick <= 1'b0;
      centre_dump <= 1'b0;
      centre_load <= 1'b0;
      local_tick <= 1'b0;
      local_dump <= 1'b0;
      interval_end <= 1'b0;
      interval_dump <= 1'b0;
      dump_start <= 1'b0;
    end else begin
      centre_valid <= sample_valid;
      centre_tick <= tick;
      centre_dump <= tick & tick_dump;
      centre_load <= load;
      local_tick <= centre_tick;
      local_dump <= centre_dump;
      interval_end <= local_tick;
      interval_dump <= local_dump;
      dump_start <= interval_dump;
    end
  end

  // rate bus receiver
  vdll_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (rate_write),
    .test_enable (scan_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    rate_select_held <= rate_select;
    rate_channel_held <= rate_channel;
    rate_data_held <= rate_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_write_held <= 1'b0;
    end else begin
      rate_write_held <= rate_write;
    end
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    logic [5:0]  config_prn;
    logic        config_enable;
    logic [29:0] code_init;
    logic        pending;
    logic [1:0]  age;
    logic [31:0] pending_code_word;
    logic [31:0] pending_carrier_word;
    logic [20:0] status;
    logic        enabled;
    logic        config_selected;
    logic        config_clk;
    logic        code_init_clk;
    logic        code_word_clk;
    logic        carrier_word_clk;

    assign config_selected = config_write & (config_channel == 4'(c));

    // shadow configuration
    vdll_clock_gate u_config_gate (
      .clk         (clk),
      .enable      (config_selected & ~config_register),
      .test_enable (scan_en),
      .gated_clk   (config_clk)
    );

    vdll_clock_gate u_code_init_gate (
      .clk         (clk),
      .enable      (config_selected & config_register),
      .test_enable (scan_en),
      .gated_clk   (code_init_clk)
    );

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        config_prn <= '0;
        config_enable <= 1'b0;
      end else begin
        config_prn <= config_write_data[5:0];
        config_enable <= config_write_data[8];
      end
    end

    always_ff @(posedge code_init_clk or negedge rst_n) begin
      if (!rst_n) begin
        code_init <= 30'h3FFF_FC00;
      end else begin
        code_init <= config_write_data[29:0];
      end
    end

    // a write in the cycle in which the channels end their interval is kept for the next tick
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending <= 1'b0;
      end else if (config_selected) begin
        pending <= 1'b1;
      end else if (interval_end) begin
        pending <= 1'b0;
      end
    end

    // intervals dumped with the present configuration, up to 2
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        age <= '0;
      end else if (bist_clear) begin
        age <= '0;
      end else if (interval_end) begin
        if (pending | ~interval_dump) begin
          age <= '0;
        end else if (age != 2'd2) begin
          age <= age + 2'd1;
        end
      end
    end

    assign channel_valid[c] = (age == 2'd2) & enabled;

    // pending rate words
    vdll_clock_gate u_code_word_gate (
      .clk         (clk),
      .enable      (rate_write_held & ~rate_select_held & (rate_channel_held == 4'(c))),
      .test_enable (scan_en),
      .gated_clk   (code_word_clk)
    );

    vdll_clock_gate u_carrier_word_gate (
      .clk         (clk),
      .enable      (rate_write_held & rate_select_held & (rate_channel_held == 4'(c))),
      .test_enable (scan_en),
      .gated_clk   (carrier_word_clk)
    );

    always_ff @(posedge code_word_clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_code_word <= '0;
      end else begin
        pending_code_word <= rate_data_held;
      end
    end

    always_ff @(posedge carrier_word_clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_carrier_word <= '0;
      end else begin
        pending_carrier_word <= rate_data_held;
      end
    end

    vdll_channel u_channel (
      .clk                  (clk),
      .rst_n                (rst_n),
      .scan_en              (scan_en),
      .sample_i             (centre_i),
      .sample_q             (centre_q),
      .sample_valid         (centre_valid),
      .tick                 (centre_tick),
      .pending              (pending),
      .prn                  (config_prn),
      .enable               (config_enable),
      .code_init            (code_init),
      .pending_code_word    (pending_code_word),
      .pending_carrier_word (pending_carrier_word),
      .load                 (centre_load),
      .dump_select          (dump_select),
      .dump_word            (dump_words[c]),
      .status               (status),
      .enabled              (enabled)
    );

    assign channel_words[c][0] = {23'd0, config_enable, 2'd0, config_prn};
    assign channel_words[c][1] = {2'd0, code_init};
    assign channel_words[c][2] = {6'd0, pending, channel_valid[c], 3'd0, status};
    assign channel_words[c][3] = '0;
  end

  for (genvar c = NUM_CHANNELS; c < 16; c++) begin : g_absent
    assign channel_words[c] = '0;
  end

  // register read
  assign read_selected = channel_words[read_channel][read_register];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_selected;
    end
  end

  // dump sequencer, channel by channel, IE QE IP QP IL QL, from the cycle in which the early
  // dump registers hold the interval
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_active <= 1'b0;
      dump_channel <= '0;
      dump_select <= '0;
    end else if (dump_start) begin
      dump_active <= 1'b1;
      dump_channel <= '0;
      dump_select <= '0;
    end else if (dump_active) begin
      if (dump_select == 3'd5) begin
        dump_select <= '0;
        if (dump_channel == 4'(NUM_CHANNELS - 1)) begin
          dump_active <= 1'b0;
        end else begin
          dump_channel <= dump_channel + 4'd1;
        end
      end else begin
        dump_select <= dump_select + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_write <= 1'b0;
      dump_done <= 1'b0;
      dump_address <= '0;
      dump_value <= '0;
    end else begin
      dump_write <= dump_active;
      dump_done <= dump_write & ~dump_active;
      dump_address <= {dump_channel, dump_select};
      dump_value <= dump_words[dump_channel];
    end
  end

  assign dump_data = {{12{dump_value[19]}}, dump_value};

endmodule
