module rte_ack_queue
  import rte_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_mode,

  input  logic ack_valid,
  input  logic [ACK_BITS-1:0] ack_data,
  output logic ack_credit,

  output logic head_valid,
  output logic [ACK_BITS-1:0] head_data,
  input  logic head_pop,
  output logic empty
);

  localparam int DEPTH = ACK_CREDITS;

  logic arrived;
  logic [1:0] write_index;
  logic [1:0] read_index;
  logic [2:0] count;
  logic [2:0] held;
  logic [1:0] write_next;
  logic [DEPTH-1:0] capture;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0][ACK_BITS-1:0] stored;

  // entries are the input register, as in the flit buffer
  assign held = count + {2'b0, arrived};
  assign head_valid = held != 3'd0;
  assign empty = !head_valid;
  assign write_next = write_index + {1'b0, arrived};

  always_ff @(posedge clk) begin
    if (rst) begin
      arrived <= 1'b0;
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      ack_credit <= 1'b0;
    end
    else begin
      arrived <= ack_valid;
      write_index <= write_next;
      read_index <= read_index + {1'b0, head_pop};
      count <= held - {2'b0, head_pop};
      ack_credit <= head_pop;
    end
  end

  genvar i;
  for (i = 0; i < DEPTH; i++) begin : g_entry
    assign capture[i] = write_next == 2'(i) && held < 3'(DEPTH);

    rte_clock_gate u_gate (
      .clk(clk),
      .enable(capture[i]),
      .test_mode(test_mode),
      .gated_clk(entry_clk[i])
    );

    logic [ACK_BITS-1:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= ack_data;
    end

    assign stored[i] = entry;
  end

  assign head_data = stored[read_index];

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

  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(ack_valid && held == 3'(DEPTH)));
  no_underflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(head_pop && !head_valid));
`endif

endmodule
