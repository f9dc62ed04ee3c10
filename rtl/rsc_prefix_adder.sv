module rsc_prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = (WIDTH > 1) ? $clog2(WIDTH) : 1;

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] generate_bit;
  logic [WIDTH-1:0] group_generate  [0:LEVELS];
  logic [WIDTH-1:0] group_propagate [0:LEVELS];
  logic   [WIDTH:0] carry;

  // bit terms
  assign propagate    = a ^ b;
  assign generate_bit = a & b;

  // the carry in joins bit 0, so a group that reaches bit 0 gives that bit's carry out
  assign group_generate[0]  = {generate_bit[WIDTH-1:1], generate_bit[0] | (propagate[0] & carry_in)};
  assign group_propagate[0] = propagate;

  // sklansky tree: at each level the upper half of every block takes the top of its lower half
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
      localparam int LOWER = ((bit_index >> level) << level) - 1;

      if (((bit_index >> level) % 2) == 1) begin : g_node
        // kept, because synthesis would otherwise fold the tree back into a
        // ripple of full adders wherever its estimate shows time to spare
        (* keep *) logic node_generate;

        assign node_generate = group_generate[level][bit_index]
                             | (group_propagate[level][bit_index] & group_generate[level][LOWER]);
        assign group_generate[level+1][bit_index]  = node_generate;
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index] & group_propagate[level][LOWER];
      end else begin : g_pass
        assign group_generate[level+1][bit_index]  = group_generate[level][bit_index];
        assign group_propagate[level+1][bit_index] = group_propagate[level][bit_index];
      end
    end
  end

  // sum
  assign carry     = {group_generate[LEVELS], carry_in};
  assign sum       = propagate ^ carry[WIDTH-1:0];
  assign carry_out = carry[WIDTH];

endmodule
