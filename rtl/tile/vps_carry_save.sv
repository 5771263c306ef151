module vps_carry_save #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // rows left after a level of full adders, three rows into two
  function automatic int rows_after(int count, int levels);
    int left;
    left = count;
    for (int level = 0; level < levels; level++) begin
      left = 2 * (left / 3) + left % 3;
    end
    return left;
  endfunction

  function automatic int level_count(int count);
    int levels;
    levels = 0;
    while (rows_after(count, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // every result is modulo 2^WIDTH
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(ROWS, level);

    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : g_input
      assign row = rows;
    end else begin : g_adders
      localparam int ABOVE = rows_after(ROWS, level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;

        assign a = g_level[level-1].row[3*group];
        assign b = g_level[level-1].row[3*group+1];
        assign c = g_level[level-1].row[3*group+2];
        assign row[2*group] = a ^ b ^ c;
        assign row[2*group+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
      end

      for (genvar rest = 3 * GROUPS; rest < ABOVE; rest++) begin : g_rest
        assign row[2*GROUPS+rest-3*GROUPS] = g_level[level-1].row[rest];
      end
    end
  end

  if (ROWS == 1) begin : g_single
    assign sum = rows[0];
    assign carry = '0;
  end else begin : g_pair
    assign sum = g_level[LEVELS].row[0];
    assign carry = g_level[LEVELS].row[1];
  end

endmodule
