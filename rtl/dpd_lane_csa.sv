// ----------------------------------------------------------------------------
// dpd_lane_csa.sv : carry-save reduction of rows, 3:2 levels
// ----------------------------------------------------------------------------
// Every level takes the rows in groups of three and leaves a sum row and a
// carry row, and rows outside a group pass to the next level. The sum is
// modulo 2^WIDTH, so signed rows must be given with their sign corrections.
module dpd_lane_csa #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8,
  parameter int KEEP  = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [KEEP-1:0][WIDTH-1:0] reduced
);

  // ==========================================================================
  // Level plan
  // ==========================================================================
  function automatic int count_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_total();
    int count;
    int level;
    count = ROWS;
    level = 0;
    while (count > KEEP) begin
      count = count - count / 3;
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_total();
  localparam int LEFT   = count_at(LEVELS);

  // ==========================================================================
  // Levels
  // ==========================================================================
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = count_at(level);
    logic [COUNT-1:0][WIDTH-1:0] row;

    if (level == 0) begin : g_input
      assign row = rows;
    end else begin : g_reduce
      localparam int PREVIOUS = count_at(level - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = g_level[level-1].row[3*group];
        assign b = g_level[level-1].row[3*group+1];
        assign c = g_level[level-1].row[3*group+2];
        assign row[2*group]   = a ^ b ^ c;
        assign row[2*group+1] = {(a[WIDTH-2:0] & b[WIDTH-2:0]) |
                                 (a[WIDTH-2:0] & c[WIDTH-2:0]) |
                                 (b[WIDTH-2:0] & c[WIDTH-2:0]), 1'b0};
      end

      for (genvar pass = 3 * GROUPS; pass < PREVIOUS; pass++) begin : g_pass
        assign row[pass-GROUPS] = g_level[level-1].row[pass];
      end
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================
  for (genvar index = 0; index < KEEP; index++) begin : g_out
    if (index < LEFT) begin : g_row
      assign reduced[index] = g_level[LEVELS].row[index];
    end else begin : g_zero
      assign reduced[index] = '0;
    end
  end

endmodule
