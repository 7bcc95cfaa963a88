`timescale 1ns/10ps

`ifndef SCAN_DUT
  `define SCAN_DUT rte_engine
`endif
`ifndef SCAN_PORTS
  `define SCAN_PORTS 20
`endif

module scan_shift_tb;

  localparam int PORTS = `SCAN_PORTS;
  localparam int EXTRA = 16;

  logic clk = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;

  int length [PORTS];
  bit parity [PORTS];
  int measured [PORTS];
  int unknown [PORTS];
  int wrong [PORTS];
  int longest = 0;
  int chains = 0;
  int failed = 0;

  // reset held and the functional inputs left open, so that the shift cannot lean on them
  `SCAN_DUT dut (
    .clk(clk),
    .rst_n(1'b0),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift mode runs at 10 ns
  always #5 clk = ~clk;

  // one shift: the value goes in ahead of the rising edge, and scan_out is read half a period after it
  task automatic shift(input logic [PORTS-1:0] value, output logic [PORTS-1:0] seen);
    scan_in = value;
    @(posedge clk);
    @(negedge clk);
    seen = scan_out;
  endtask

  task automatic read_chains();
    string path;
    int file;
    int port;
    int flops;
    int inverted;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read %s", path);
    end
    while ($fscanf(file, "%d %d %d", port, flops, inverted) == 3) begin
      if (port < 0 || port >= PORTS || flops < 1) begin
        $fatal(1, "%s: chain %0d with %0d flops does not fit the %0d scan ports", path, port, flops, PORTS);
      end
      length[port] = flops;
      parity[port] = inverted[0];
      chains++;
      longest = flops > longest ? flops : longest;
    end
    $fclose(file);
    if (chains == 0) begin
      $fatal(1, "%s lists no chains", path);
    end
  endtask

  function automatic void check_known(logic [PORTS-1:0] seen);
    foreach (length[port]) begin
      if (length[port] > 0 && $isunknown(seen[port])) begin
        unknown[port]++;
      end
    end
  endfunction

  initial begin
    logic [PORTS-1:0] seen;
    logic [PORTS-1:0] marker;
    logic [PORTS-1:0] pattern [$];

    read_chains();

    // flush with zeros
    repeat (longest + EXTRA) shift('0, seen);
    foreach (length[port]) begin
      if (length[port] > 0 && seen[port] !== parity[port]) begin
        $display("chain %0d: scan_out is %b after the flush, %b expected", port, seen[port], parity[port]);
        failed++;
      end
    end

    // a single one, timed to scan_out; the window takes a chain of twice the longest
    marker = '0;
    foreach (length[port]) begin
      marker[port] = length[port] > 0;
    end
    for (int cycle = 1; cycle <= 2 * longest + EXTRA; cycle++) begin
      shift(cycle == 1 ? marker : '0, seen);
      check_known(seen);
      foreach (length[port]) begin
        if (length[port] > 0 && seen[port] === !parity[port]) begin
          if (measured[port] == 0) begin
            measured[port] = cycle;
          end
          else begin
            wrong[port]++;
          end
        end
      end
    end

    // random bits, the chain's length and 16 more, checked in order at the other end
    for (int cycle = 0; cycle < 2 * longest + EXTRA; cycle++) begin
      logic [PORTS-1:0] value;
      foreach (value[port]) begin
        value[port] = length[port] > 0 && cycle < length[port] + EXTRA ? 1'($urandom) : 1'b0;
      end
      pattern.push_back(value);
      shift(value, seen);
      check_known(seen);
      foreach (length[port]) begin
        automatic int sent = cycle - length[port] + 1;
        if (length[port] > 0 && sent >= 0 && sent < length[port] + EXTRA
            && seen[port] !== (pattern[sent][port] ^ parity[port])) begin
          wrong[port]++;
        end
      end
    end

    foreach (length[port]) begin
      if (length[port] == 0) continue;
      if (measured[port] == 0) begin
        $display("chain %0d: the marker does not reach scan_out[%0d] within %0d shifts", port, port,
                 2 * longest + EXTRA);
        failed++;
      end
      else if (measured[port] != length[port]) begin
        $display("chain %0d: %0d flops measured, %0d expected", port, measured[port], length[port]);
        failed++;
      end
      if (unknown[port] > 0 || wrong[port] > 0) begin
        $display("chain %0d: %0d unknown and %0d wrong bits after the flush", port, unknown[port], wrong[port]);
        failed++;
      end
      if (measured[port] == length[port] && unknown[port] == 0 && wrong[port] == 0) begin
        $display("chain %0d: %0d flops, %s, %0d random bits in order", port, measured[port],
                 parity[port] ? "inverted" : "upright", length[port] + EXTRA);
      end
    end

    if (failed > 0) begin
      $error("SCAN FAIL: %0d faults in %0d chains", failed, chains);
    end
    else begin
      $display("SCAN PASS: %0d chains of up to %0d flops", chains, longest);
    end
    $finish;
  end

endmodule
