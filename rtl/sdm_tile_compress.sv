// Carry-save reduction of a set of rows to a sum row and a carry row.
module sdm_tile_compress #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int REST = ROWS % 3;
  localparam int NEXT_ROWS = 2 * GROUPS + REST;

  if (ROWS == 1) begin : gen_one
    assign sum = rows[0];
    assign carry = '0;
  end else if (ROWS == 2) begin : gen_two
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : gen_level
    logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

    // full adders on each group of three rows
    for (genvar g = 0; g < GROUPS; g++) begin : gen_group
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-2:0] majority;

      assign first = rows[3*g];
      assign second = rows[3*g+1];
      assign third = rows[3*g+2];
      assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0]) | (first[WIDTH-2:0] & third[WIDTH-2:0])
                      | (second[WIDTH-2:0] & third[WIDTH-2:0]);
      assign next_rows[2*g] = first ^ second ^ third;
      assign next_rows[2*g+1] = {majority, 1'b0};
    end

    // rows left over
    for (genvar r = 0; r < REST; r++) begin : gen_rest
      assign next_rows[2*GROUPS+r] = rows[3*GROUPS+r];
    end

    sdm_tile_compress #(
      .ROWS (NEXT_ROWS),
      .WIDTH(WIDTH)
    ) u_next (
      .rows (next_rows),
      .sum  (sum),
      .carry(carry)
    );
  end

endmodule
