module rte_top_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter bit GATED = 1'b1
) (
  input  logic clk,
  input  logic reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic write,
  input  logic push,
  input  logic [WIDTH-1:0] push_data,
  input  logic pop,
  output logic [WIDTH-1:0] head_data,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(DEPTH - 1);

  logic [DEPTH-1:0][WIDTH-1:0] stored;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == LAST) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == LAST) ? '0 : read_pointer + 1'b1;
      end
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // the free entry is written whenever data arrives, so that push, which can depend on late
  // handshakes, only moves the pointer and never reaches the storage enables
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load;
    logic [WIDTH-1:0] entry;

    assign load = write && write_pointer == POINTER_BITS'(i);

    if (GATED) begin : g_gated
      logic entry_clk;

      rte_clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .test_mode(test_mode),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= push_data;
      end
    end
    else begin : g_free
      always_ff @(posedge clk) begin
        if (load) begin
          entry <= push_data;
        end
      end
    end

    assign stored[i] = entry;
  end

  assign head_data = stored[read_pointer];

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
    if (reset === 1'b1) begin
      reset_length <= reset_length + 1;
      if (reset_length >= 3) begin
        reset_seen <= 1'b1;
      end
    end
    else begin
      reset_length <= 0;
    end
  end

  overflow: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) write |-> count != COUNT_BITS'(DEPTH));
  push_written: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) push |-> write);
  underflow: assert property (@(posedge clk) disable iff (!reset_seen || reset !== 1'b0) pop |-> count != '0);
`endif

endmodule
