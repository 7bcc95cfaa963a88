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

  // a flattened netlist may put a prefix before each instance name, so the path matches name by name
  function automatic bit same_instance(string wanted, string own);
    string wanted_names[$];
    string own_names[$];
    int start;
    start = 0;
    for (int i = 0; i <= wanted.len(); i++) begin
      if (i == wanted.len() || wanted[i] == ".") begin
        wanted_names.push_back(wanted.substr(start, i - 1));
        start = i + 1;
      end
    end
    start = 0;
    for (int i = 0; i <= own.len(); i++) begin
      if (i == own.len() || own[i] == ".") begin
        own_names.push_back(own.substr(start, i - 1));
        start = i + 1;
      end
    end
    if (wanted_names.size() != own_names.size()) begin
      return 1'b0;
    end
    foreach (wanted_names[i]) begin
      if (own_names[i] != wanted_names[i] && own_names[i] != {"u_", wanted_names[i]}) begin
        return 1'b0;
      end
    end
    return 1'b1;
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
