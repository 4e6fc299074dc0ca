module vdll_prefix_adder #(
  parameter int WIDTH = 72,
  parameter bit BRENT_KUNG = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int STEPS = BRENT_KUNG ? 2 * LEVELS - 1 : LEVELS;

  logic [WIDTH-1:0] propagate;
  // prefix nodes are kept so that logic optimization cannot fold the tree back into a ripple carry,
  // and group propagate is formed only for groups above bit 0, the only ones a later level reads
  (* keep *) logic [WIDTH-1:0] group_generate [0:STEPS];
  (* keep *) logic [WIDTH-1:0] group_propagate [0:STEPS];

  // bit generate and propagate, carry in folded into bit 0, no carry out
  assign propagate = a ^ b;
  assign group_generate[0] = {1'b0, a[WIDTH-2:0] & b[WIDTH-2:0]} | {{(WIDTH-1){1'b0}}, propagate[0] & carry_in};
  assign group_propagate[0] = propagate;

  // kogge-stone combines every bit at each level, brent-kung sweeps up and then down
  for (genvar step = 0; step < STEPS; step++) begin : prefix_level
    localparam int LEVEL = (step < LEVELS) ? step : 2 * LEVELS - 2 - step;
    localparam int SPAN = 1 << LEVEL;
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : prefix_node
      localparam bit UP = (bit_index % (2 * SPAN)) == (2 * SPAN - 1);
      localparam bit DOWN = (bit_index % (2 * SPAN)) == (SPAN - 1) && bit_index >= 2 * SPAN;
      localparam bit COMBINE = bit_index < WIDTH - 1 && (BRENT_KUNG ? ((step < LEVELS) ? UP : DOWN) : (bit_index >= SPAN));
      localparam bit PROPAGATE = step < LEVELS - 1 && bit_index >= 2 * SPAN;
      if (COMBINE) begin : combine
        assign group_generate[step+1][bit_index] = group_generate[step][bit_index]
            | (group_propagate[step][bit_index] & group_generate[step][bit_index-SPAN]);
        if (PROPAGATE) begin : group
          assign group_propagate[step+1][bit_index] = group_propagate[step][bit_index]
              & group_propagate[step][bit_index-SPAN];
        end else begin : unread
          assign group_propagate[step+1][bit_index] = group_propagate[step][bit_index];
        end
      end else begin : pass
        assign group_generate[step+1][bit_index] = group_generate[step][bit_index];
        assign group_propagate[step+1][bit_index] = group_propagate[step][bit_index];
      end
    end
  end

  // sum bits
  assign sum = propagate ^ {group_generate[STEPS][WIDTH-2:0], carry_in};

endmodule
