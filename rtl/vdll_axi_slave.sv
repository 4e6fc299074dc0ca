module vdll_axi_slave (
  input  logic clk,
  input  logic rst_n,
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
  input  logic core_ready,
  output logic command_valid,
  output logic command_write,
  output logic [15:2] command_address,
  output logic [31:0] command_data,
  input  logic command_busy,
  input  logic response_valid,
  input  logic response_error,
  input  logic [31:0] response_data,
  input  logic interrupt_pending
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ACCEPT_WRITE,
    STATE_ACCEPT_READ,
    STATE_CHECK_STROBE,
    STATE_ISSUE,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  state_t state;
  logic write_seen;
  logic data_seen;
  logic read_seen;
  logic [3:0] write_strobe;
  logic finish;
  logic finish_error;
  logic [31:0] finish_data;

  // input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_seen <= 1'b0;
      data_seen <= 1'b0;
      read_seen <= 1'b0;
    end else begin
      write_seen <= s_axi_awvalid;
      data_seen <= s_axi_wvalid;
      read_seen <= s_axi_arvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_awready) begin
      command_address <= s_axi_awaddr[15:2];
    end else if (s_axi_arready) begin
      command_address <= s_axi_araddr[15:2];
    end
    if (s_axi_wready) begin
      command_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
  end

  // a transfer waits for the core's answer, or ends when the core domain goes into reset
  assign finish = (state == STATE_WAIT) && (response_valid || !core_ready);
  assign finish_error = !response_valid || response_error;
  assign finish_data = finish_error ? 32'd0 : response_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      command_valid <= 1'b0;
      command_write <= 1'b0;
    end else begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      command_valid <= 1'b0;
      case (state)
        // a complete write goes ahead of a read
        STATE_IDLE: begin
          if (core_ready && !command_busy) begin
            if (write_seen && data_seen) begin
              s_axi_awready <= 1'b1;
              s_axi_wready <= 1'b1;
              command_write <= 1'b1;
              state <= STATE_ACCEPT_WRITE;
            end else if (read_seen) begin
              s_axi_arready <= 1'b1;
              command_write <= 1'b0;
              state <= STATE_ACCEPT_READ;
            end
          end
        end

        STATE_ACCEPT_WRITE: begin
          state <= STATE_CHECK_STROBE;
        end

        STATE_ACCEPT_READ: begin
          command_valid <= 1'b1;
          state <= STATE_ISSUE;
        end

        STATE_CHECK_STROBE: begin
          if (write_strobe == 4'b1111) begin
            command_valid <= 1'b1;
            state <= STATE_ISSUE;
          end else begin
            state <= STATE_RESPOND;
          end
        end

        STATE_ISSUE: begin
          state <= STATE_WAIT;
        end

        STATE_WAIT: begin
          if (finish) begin
            state <= STATE_RESPOND;
          end
        end

        STATE_RESPOND: begin
          if (!s_axi_bvalid && !s_axi_rvalid) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // response channels
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESPONSE_OKAY;
      s_axi_rdata <= 32'd0;
    end else begin
      if (s_axi_bvalid) begin
        s_axi_bvalid <= !s_axi_bready;
      end else if ((state == STATE_CHECK_STROBE) && (write_strobe != 4'b1111)) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= RESPONSE_SLVERR;
      end else if (finish && command_write) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= finish_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end
      if (s_axi_rvalid) begin
        s_axi_rvalid <= !s_axi_rready;
      end else if (finish && !command_write) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= finish_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
        s_axi_rdata <= finish_data;
      end
    end
  end

  // interrupt register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= interrupt_pending;
    end
  end

endmodule
