// Kogge-Stone parallel-prefix adder with every carry brought out.
module ces_prefix_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH:0]   carry      // carry[i] enters bit i
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] group_generate;
  logic [WIDTH-1:0] group_propagate;

  assign propagate = a ^ b;

  // PREFIX TREE
  // Level k joins each bit with the bit 2^k below it. Bits are visited from the top,
  // so the lower bit still holds its value from the level before.
  always_comb begin
    group_generate = a & b;
    group_propagate = propagate;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    for (int level = 0; level < LEVELS; level++) begin
      for (int i = WIDTH - 1; i > 0; i--) begin
        if (i >= (1 << level)) begin
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i - (1 << level)]);
          group_propagate[i] = group_propagate[i] & group_propagate[i - (1 << level)];
        end
      end
    end
  end

  // SUM
  assign carry = {group_generate, carry_in};
  assign sum = propagate ^ carry[WIDTH-1:0];

endmodule
