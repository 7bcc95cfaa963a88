module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [6:0] raddr_in,
  input  logic [6:0] waddr_in,
  input  logic [63:0] wmask_in,
  input  logic wen_in,
  input  logic ren_in,
  input  logic wclk,
  input  logic rclk
);

  logic [63:0] memory [128];
  logic [63:0] stuck;
  string fault_path;

  function automatic string plain_path(string path);
    string result;
    result = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        result = {result, path.substr(i, i)};
      end
    end
    return result;
  endfunction

  // a flattened netlist may add a prefix to the wrapper's name, so the path matches by its engine and its wrapper
  function automatic bit same_instance(string wanted, string own);
    int cut;
    int dots;
    cut = -1;
    dots = 0;
    for (int i = wanted.len() - 1; i >= 0; i--) begin
      if (wanted[i] == ".") begin
        dots++;
        if (dots == 2) begin
          cut = i;
          break;
        end
      end
    end
    if (wanted == own) begin
      return 1'b1;
    end
    if (cut < 0 || own.len() < wanted.len()) begin
      return 1'b0;
    end
    return own.substr(0, cut) == wanted.substr(0, cut)
        && own.substr(own.len() - (wanted.len() - cut - 1), own.len() - 1) == wanted.substr(cut + 1, wanted.len() - 1);
  endfunction

  // fault hook for the bist fail test: +sram_fault=<hierarchical path of this instance>
  initial begin
    stuck = '0;
    if ($value$plusargs("sram_fault=%s", fault_path)) begin
      if (same_instance(fault_path, plain_path($sformatf("%m")))) begin
        stuck = 64'd1;
      end
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= ((wdata_in | stuck) & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // a read of the word written in the same cycle returns the old word inverted
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= ~memory[raddr_in];
      end
      else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
