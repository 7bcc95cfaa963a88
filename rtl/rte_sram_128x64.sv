module rte_sram_128x64 (
  input  logic clk,
  input  logic test_mode,
  input  logic bist_select,

  input  logic read_enable,
  input  logic [6:0] read_address,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [6:0] write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,

  input  logic bist_read,
  input  logic bist_write,
  input  logic [6:0] bist_address,
  input  logic [63:0] bist_data,
  input  logic [63:0] bist_mask
);

  logic ren;
  logic wen;
  logic [6:0] raddr;
  logic [6:0] waddr;
  logic [63:0] wdata;
  logic [63:0] wmask;
  logic read_clock;
  logic write_clock;

  // pin select, and test_mode holds both enables low during shift
  assign ren = ~test_mode & (bist_select ? bist_read : read_enable);
  assign wen = ~test_mode & (bist_select ? bist_write : write_enable);
  assign raddr = bist_select ? bist_address : read_address;
  assign waddr = bist_select ? bist_address : write_address;
  assign wdata = bist_select ? bist_data : write_data;
  assign wmask = bist_select ? bist_mask : write_mask;

  // each port's clock runs only in the cycles that its enable is high, because the macro's view charges its
  // clock pins on every edge; the read data then holds until the next read, as it does with ren low
  rte_clock_gate u_read_gate (
    .clk(clk),
    .enable(ren),
    .test_mode(test_mode),
    .gated_clk(read_clock)
  );

  rte_clock_gate u_write_gate (
    .clk(clk),
    .enable(wen),
    .test_mode(test_mode),
    .gated_clk(write_clock)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out(read_data),
    .wdata_in(wdata),
    .raddr_in(raddr),
    .waddr_in(waddr),
    .wmask_in(wmask),
    .wen_in(wen),
    .ren_in(ren),
    .wclk(write_clock),
    .rclk(read_clock)
  );

endmodule
