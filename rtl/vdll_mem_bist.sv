module vdll_mem_bist (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic bist_mode,
  output logic access_enable,
  output logic access_write,
  output logic [7:0] access_address,
  output logic access_data,
  input  logic [31:0] gain0_read_data,
  input  logic [31:0] gain1_read_data,
  input  logic [63:0] sat_read_data,
  input  logic [63:0] filt_read_data,
  input  logic [31:0] corr_read_data,
  output logic busy,
  output logic done,
  output logic [4:0] fail
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ENTER,
    STATE_MARCH,
    STATE_DRAIN,
    STATE_FINISH
  } state_t;

  state_t state;
  logic [1:0] wait_count;
  logic [2:0] element;
  logic second_operation;
  logic [7:0] address;
  logic check_issued;
  logic check_pending;
  logic expected_issued;
  logic expected_pending;

  logic two_operations;
  logic descending;
  logic read_value;
  logic write_value;
  logic operation_read;
  logic operation_value;
  logic last_operation;
  logic last_address;
  logic [2:0] next_element;
  logic [7:0] first_address;
  logic [4:0] mismatch;

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign two_operations = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign operation_read = (element == 3'd5) || (two_operations && !second_operation);
  assign operation_value = operation_read ? read_value : write_value;
  assign last_operation = !two_operations || second_operation;
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign next_element = element + 3'd1;
  assign first_address = ((next_element == 3'd3) || (next_element == 3'd4)) ? 8'd255 : 8'd0;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      wait_count <= 2'd0;
      element <= 3'd0;
      second_operation <= 1'b0;
      address <= 8'd0;
      bist_mode <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_ENTER;
            element <= 3'd0;
            second_operation <= 1'b0;
            address <= 8'd0;
            bist_mode <= 1'b1;
            busy <= 1'b1;
            done <= 1'b0;
          end
        end

        // the wrappers switch A_BIST_EN with a guard cycle on each side
        STATE_ENTER: begin
          state <= STATE_MARCH;
        end

        STATE_MARCH: begin
          if (!last_operation) begin
            second_operation <= 1'b1;
          end else begin
            second_operation <= 1'b0;
            if (!last_address) begin
              address <= descending ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              state <= STATE_DRAIN;
              wait_count <= 2'd2;
            end else begin
              element <= next_element;
              address <= first_address;
            end
          end
        end

        // last access, then two cycles until its check
        STATE_DRAIN: begin
          bist_mode <= 1'b0;
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state <= STATE_FINISH;
            done <= 1'b1;
          end
        end

        // busy covers the cycle in which done rises, so a tick sampled the cycle before is an overrun
        STATE_FINISH: begin
          state <= STATE_IDLE;
          busy <= 1'b0;
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // access registers driving the BIST ports
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_enable <= 1'b0;
      access_write <= 1'b0;
      access_address <= 8'd0;
      access_data <= 1'b0;
    end else begin
      access_enable <= state == STATE_MARCH;
      access_write <= !operation_read;
      access_address <= address;
      access_data <= operation_value;
    end
  end

  // read check two cycles after the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_issued <= 1'b0;
      check_pending <= 1'b0;
      expected_issued <= 1'b0;
      expected_pending <= 1'b0;
    end else begin
      check_issued <= access_enable & !access_write;
      check_pending <= check_issued;
      expected_issued <= access_data;
      expected_pending <= expected_issued;
    end
  end

  assign mismatch[0] = gain0_read_data != {32{expected_pending}};
  assign mismatch[1] = gain1_read_data != {32{expected_pending}};
  assign mismatch[2] = sat_read_data != {64{expected_pending}};
  assign mismatch[3] = filt_read_data != {64{expected_pending}};
  assign mismatch[4] = corr_read_data != {32{expected_pending}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 5'd0;
    end else if (start && (state == STATE_IDLE)) begin
      fail <= 5'd0;
    end else if (check_pending) begin
      fail <= fail | mismatch;
    end
  end

endmodule
