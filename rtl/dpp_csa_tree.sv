// ---------------------------------------------------------------------------
// dpp_csa_tree.sv  Carry-save reduction of partial product rows
// ---------------------------------------------------------------------------

module dpp_csa_tree #(
  parameter int ROWS  = 16,
  parameter int WIDTH = 32
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // ---------------------------------------------------------------------------
  // Tree shape
  // ---------------------------------------------------------------------------

  function automatic int rows_after(input int count, input int levels);
    int remaining;
    remaining = count;
    for (int level = 0; level < levels; level++) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return remaining;
  endfunction

  function automatic int level_count(input int count);
    int remaining;
    int levels;
    remaining = count;
    levels    = 0;
    for (int step = 0; step < 64; step++) begin
      if (remaining > 2) begin
        remaining = 2 * (remaining / 3) + remaining % 3;
        levels++;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // ---------------------------------------------------------------------------
  // Levels of 3:2 compressors
  // ---------------------------------------------------------------------------

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(ROWS, level);

    logic [COUNT-1:0][WIDTH-1:0] vectors;

    if (level == 0) begin : g_input
      assign vectors = rows;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(ROWS, level - 1);
      localparam int GROUPS   = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a        = g_level[level-1].vectors[3*group];
        assign b        = g_level[level-1].vectors[3*group+1];
        assign c        = g_level[level-1].vectors[3*group+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0])
                        | (a[WIDTH-2:0] & c[WIDTH-2:0])
                        | (b[WIDTH-2:0] & c[WIDTH-2:0]);

        assign vectors[2*group]   = a ^ b ^ c;
        assign vectors[2*group+1] = {majority, 1'b0};
      end

      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_pass
        assign vectors[2*GROUPS+rest] = g_level[level-1].vectors[3*GROUPS+rest];
      end
    end
  end

  assign sum   = g_level[LEVELS].vectors[0];
  assign carry = g_level[LEVELS].vectors[1];

endmodule
