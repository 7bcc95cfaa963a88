module rte_bist_collar (
  input  logic clk,
  input  logic rst,

  input  logic bist_select,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [6:0] bist_addr,
  input  logic bist_pattern,
  input  logic [1:0] bist_write_invert,
  input  logic [1:0] bist_expect_invert,
  input  logic [1:0] bist_mask,
  input  logic bist_c_only,
  input  logic bist_clear,
  output logic [4:0] bist_fail,

  // macro order E0, E1, C, A, B
  output logic select,
  output logic [4:0] macro_write,
  output logic [4:0] macro_read,
  output logic [6:0] address,
  output logic [63:0] write_data,
  output logic [63:0] write_mask,
  input  logic [4:0][63:0] read_data
);

  localparam int MACRO_C = 2;

  logic write_q;
  logic read_q;
  logic clear_q;
  logic [6:0] address_q;
  logic pattern_q;
  logic [1:0] write_invert_q;
  logic [1:0] expect_invert_q;
  logic [1:0] mask_q;
  logic c_only_q;

  logic [4:0] compare;
  logic compare_odd;
  logic compare_pattern;
  logic [1:0] compare_invert;

  logic [4:0] taking_part;
  logic [63:0] background;
  logic [63:0] expected_background;
  logic [63:0] expected;
  logic [4:0] mismatch;

  // bus register
  always_ff @(posedge clk) begin
    if (rst) begin
      select <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      clear_q <= 1'b0;
    end
    else begin
      select <= bist_select;
      write_q <= bist_write;
      read_q <= bist_read;
      clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= bist_addr;
    pattern_q <= bist_pattern;
    write_invert_q <= bist_write_invert;
    expect_invert_q <= bist_expect_invert;
    mask_q <= bist_mask;
    c_only_q <= bist_c_only;
  end

  // macros in this operation, the 64-word ones only below address 64
  always_comb begin
    for (int m = 0; m < 5; m++) begin
      taking_part[m] = (!c_only_q || m == MACRO_C) && (m < 3 || !address_q[6]);
    end
  end

  // checkerboard is 0x5555... at even addresses
  always_comb begin
    for (int b = 0; b < 64; b++) begin
      background[b] = pattern_q && (b[0] == address_q[0]);
    end
  end

  assign macro_write = taking_part & {5{write_q}};
  assign macro_read = taking_part & {5{read_q}};
  assign address = address_q;
  assign write_data = background ^ {{32{write_invert_q[1]}}, {32{write_invert_q[0]}}};
  assign write_mask = {{32{mask_q[1]}}, {32{mask_q[0]}}};

  // compare in the cycle the read data arrives
  always_ff @(posedge clk) begin
    if (rst) begin
      compare <= '0;
    end
    else begin
      compare <= macro_read;
    end
  end

  always_ff @(posedge clk) begin
    compare_odd <= address_q[0];
    compare_pattern <= pattern_q;
    compare_invert <= expect_invert_q;
  end

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      expected_background[b] = compare_pattern && (b[0] == compare_odd);
    end
  end

  assign expected = expected_background ^ {{32{compare_invert[1]}}, {32{compare_invert[0]}}};

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      mismatch[m] = compare[m] && (read_data[m] != expected);
    end
  end

  // sticky flags
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_fail <= '0;
    end
    else if (clear_q) begin
      bist_fail <= '0;
    end
    else begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
