module rte_flit_buffer
  import rte_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_mode,

  input  logic flit_valid,
  input  logic [FLIT_BITS-1:0] flit_data,
  output logic flit_credit,

  output logic head_valid,
  output logic [FLIT_BITS-1:0] head_data,
  input  logic head_pop,
  output logic empty
);

  localparam int DEPTH = FLIT_CREDITS;

  logic arrived;
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [1:0] count;
  logic [1:0] held;
  logic [1:0] write_next;
  logic [1:0] read_next;
  logic [DEPTH-1:0] capture;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0][FLIT_BITS-1:0] stored;

  // the port writes straight into the next free entry, so the entries are the input register
  assign held = count + {1'b0, arrived};
  assign head_valid = held != 2'd0;
  assign empty = !head_valid;
  assign write_next = !arrived ? write_index : (write_index == 2'(DEPTH - 1)) ? 2'd0 : write_index + 2'd1;
  assign read_next = !head_pop ? read_index : (read_index == 2'(DEPTH - 1)) ? 2'd0 : read_index + 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived <= 1'b0;
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      flit_credit <= 1'b0;
    end
    else begin
      arrived <= flit_valid;
      write_index <= write_next;
      read_index <= read_next;
      count <= held - {1'b0, head_pop};
      flit_credit <= head_pop;
    end
  end

  // no flit can be on the port while every entry is held, because its credit has not gone back yet
  genvar i;
  for (i = 0; i < DEPTH; i++) begin : g_entry
    assign capture[i] = write_next == 2'(i) && held < 2'(DEPTH);

    rte_clock_gate u_gate (
      .clk(clk),
      .enable(capture[i]),
      .test_mode(test_mode),
      .gated_clk(entry_clk[i])
    );

    logic [FLIT_BITS-1:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= flit_data;
    end

    assign stored[i] = entry;
  end

  always_comb begin
    case (read_index)
      2'd1: head_data = stored[1];
      2'd2: head_data = stored[2];
      default: head_data = stored[0];
    endcase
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

  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(flit_valid && held == 2'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(head_pop && !head_valid));
`endif

endmodule
