module rte_extent_queue
  import rte_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic test_mode,

  input  logic row_valid,
  input  logic [$clog2(LANES+1)-1:0] row_count,
  input  extent_t [LANES-1:0] row_extent,
  output logic row_space,

  output logic first_valid,
  output extent_t first,
  output logic second_valid,
  output extent_t second,
  input  logic [1:0] pop,
  output logic empty
);

  // one row a pass, so the lanes need no crossbar, and the reader takes two extents a cycle from any position
  localparam int ROWS = (SLOTS + LANES - 1) / LANES;
  localparam int ENTRIES = ROWS * LANES;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int COLUMN_BITS = $clog2(LANES);
  localparam int COUNT_BITS = $clog2(LANES + 1);
  localparam int INDEX_BITS = $clog2(ENTRIES);

  logic [ROWS-1:0] filled;
  logic [COUNT_BITS-1:0] count [ROWS];
  logic [ROW_BITS-1:0] read_row;
  logic [COLUMN_BITS-1:0] read_column;
  logic [ROW_BITS-1:0] write_row;
  logic [ROW_BITS-1:0] next_row;
  logic [ROW_BITS-1:0] after_next_row;
  logic [ROW_BITS-1:0] write_next_row;
  logic [COUNT_BITS-1:0] read_count;
  logic [COUNT_BITS:0] column_after_one;
  logic [COUNT_BITS:0] column_after_two;
  logic second_in_row;
  logic [INDEX_BITS-1:0] first_index;
  logic [INDEX_BITS-1:0] second_index;
  logic write;
  logic [ROWS-1:0] row_clk;
  extent_t [ENTRIES-1:0] stored;

  function automatic logic [ROW_BITS-1:0] following(input logic [ROW_BITS-1:0] row);
    following = (row == ROW_BITS'(ROWS - 1)) ? '0 : row + 1'b1;
  endfunction

  assign next_row = following(read_row);
  assign after_next_row = following(next_row);
  assign write_next_row = following(write_row);
  assign read_count = count[read_row];
  assign column_after_one = {1'b0, COUNT_BITS'(read_column)} + 1'b1;
  assign column_after_two = {1'b0, COUNT_BITS'(read_column)} + (COUNT_BITS + 1)'(2);
  assign second_in_row = column_after_one < {1'b0, read_count};

  // read side
  assign first_index = INDEX_BITS'(read_row * LANES) + INDEX_BITS'(read_column);
  assign second_index = second_in_row ? first_index + 1'b1 : INDEX_BITS'(next_row * LANES);
  assign first_valid = filled[read_row];
  assign first = stored[first_index];
  assign second_valid = first_valid && (second_in_row || filled[next_row]);
  assign second = stored[second_index];
  assign empty = filled == '0;

  // write side
  assign row_space = !filled[write_row];
  assign write = row_valid && row_space;

  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
      read_row <= '0;
      read_column <= '0;
      write_row <= '0;
    end
    else begin
      if (write) begin
        filled[write_row] <= 1'b1;
        write_row <= write_next_row;
      end
      if (pop == 2'd1) begin
        if (column_after_one == {1'b0, read_count}) begin
          filled[read_row] <= 1'b0;
          read_row <= next_row;
          read_column <= '0;
        end
        else begin
          read_column <= COLUMN_BITS'(column_after_one);
        end
      end
      else if (pop == 2'd2 && second_in_row) begin
        if (column_after_two == {1'b0, read_count}) begin
          filled[read_row] <= 1'b0;
          read_row <= next_row;
          read_column <= '0;
        end
        else begin
          read_column <= COLUMN_BITS'(column_after_two);
        end
      end
      else if (pop == 2'd2) begin
        filled[read_row] <= 1'b0;
        if (count[next_row] == COUNT_BITS'(1)) begin
          filled[next_row] <= 1'b0;
          read_row <= after_next_row;
          read_column <= '0;
        end
        else begin
          read_row <= next_row;
          read_column <= COLUMN_BITS'(1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write) begin
      count[write_row] <= row_count;
    end
  end

  genvar r;
  genvar l;
  for (r = 0; r < ROWS; r++) begin : g_row
    rte_clock_gate u_gate (
      .clk(clk),
      .enable(write && write_row == ROW_BITS'(r)),
      .test_mode(test_mode),
      .gated_clk(row_clk[r])
    );

    extent_t [LANES-1:0] entry;

    always_ff @(posedge row_clk[r]) begin
      entry <= row_extent;
    end

    for (l = 0; l < LANES; l++) begin : g_lane
      assign stored[r * LANES + l] = entry[l];
    end
  end

`ifndef SYNTHESIS
  // gate-level runs start from random state, so the checks wait for the first reset
  bit reset_seen;
  int unsigned reset_length;

  initial begin
    reset_seen = 1'b0;
    reset_length = 0;
  end

  // a reset counts once it has lasted four cycles, longer than the random values that the reset pipeline
  // holds at power-up
  always @(posedge clk) begin
    if (rst === 1'b1) begin
      reset_length <= reset_length + 1;
      if (reset_length >= 3) begin
        reset_seen <= 1'b1;
      end
    end
    else begin
      reset_length <= 0;
    end
  end

  pop_held_only: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(pop == 2'd2 && !second_valid) && !(pop == 2'd1 && !first_valid) && pop != 2'd3);
  rows_not_empty: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(write && row_count == '0));
`endif

endmodule
