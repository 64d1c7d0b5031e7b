// Carry-save reduction of ROWS addends to a sum row and a carry row, modulo 2^WIDTH
// Each level takes the rows in groups of three through full adders, two rows out for three in,
// and passes the rest on, so ROWS addends need about log1.5(ROWS / 2) adder levels. The caller
// adds the two rows in the next stage.
module ltm_carry_save #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  import ltm_pkg::*;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int k = 0; k < level; k++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROWS-1:0][WIDTH-1:0] level_rows [LEVELS+1];
  /* verilator lint_on UNUSEDSIGNAL */

  assign level_rows[0] = rows;

  for (genvar k = 0; k < LEVELS; k++) begin : g_level
    localparam int COUNT = rows_at(k);
    localparam int GROUPS = COUNT / 3;

    // full adders on whole rows
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;

      assign first = level_rows[k][3*g];
      assign second = level_rows[k][3*g+1];
      assign third = level_rows[k][3*g+2];
      assign level_rows[k+1][2*g] = first ^ second ^ third;
      assign level_rows[k+1][2*g+1] = ((first & second) | (first & third) | (second & third)) << 1;
    end

    // rows left over pass to the next level
    for (genvar r = 3*GROUPS; r < COUNT; r++) begin : g_pass
      assign level_rows[k+1][r-GROUPS] = level_rows[k][r];
    end

    for (genvar r = COUNT - GROUPS; r < ROWS; r++) begin : g_empty
      assign level_rows[k+1][r] = '0;
    end
  end

  assign sum = level_rows[LEVELS][0];
  assign carry = level_rows[LEVELS][1];

endmodule
