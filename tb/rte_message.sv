package rte_message_pkg;

  import rte_pkg::*;

  // one message on the clear-to-send port, built from its fields
  class rte_message;

    logic [3:0] kind;
    logic [7:0] tag;
    int count;
    logic [31:0] total;
    logic [31:0] cookie;
    logic [47:0] base;
    logic [31:0] codes[$];
    logic [7:0] address;
    logic [31:0] value;
    logic [31:0] raw;
    bit noise;

    function new();
      kind = KIND_CTS;
      tag = '0;
      count = -1;
      total = '0;
      cookie = '0;
      base = '0;
      address = '0;
      value = '0;
      raw = '0;
      noise = 0;
    endfunction

    static function logic [31:0] code(int length, int pages);
      logic [15:0] low;
      logic [15:0] high;
      low = 16'(length);
      high = 16'(pages);
      return {high, low};
    endfunction

    function void add(int length, int pages);
      codes.push_back(code(length, pages));
    endfunction

    // the extent count of the header, the number of codes unless set
    function int extents();
      return (count >= 0) ? count : codes.size();
    endfunction

    function int flits();
      int n;
      if (kind != KIND_CTS)
        return 1;
      n = extents() & 10'h3FF;
      return (n > FIRST_FLIT_CODES) ? 1 + (n - FIRST_FLIT_CODES + SLOTS - 1) / SLOTS : 1;
    endfunction

    function int sum();
      int bytes;
      bytes = 0;
      foreach (codes[k])
        bytes += codes[k][15:0];
      return bytes;
    endfunction

    // code k, or filler past the codes that reads as a bad kind if it is ever taken for a header
    function logic [31:0] code_at(int k);
      if (k < codes.size())
        return codes[k];
      if (noise)
        return {4'hF, 28'($urandom)};
      return 32'hF000_0000 | 32'(k);
    endfunction

    function logic [FLIT_BITS-1:0] flit(int number);
      logic [FLIT_BITS-1:0] data;
      logic [31:0] header;
      int n;
      data = '0;
      n = extents();
      if (number == 0) begin
        if (kind == KIND_CTS) begin
          header = {kind, 4'h0, tag, 6'h00, 10'(n)};
          if (noise)
            header = header | {4'h0, 4'($urandom), 8'h00, 6'($urandom), 10'h000};
          data[31:0] = header;
          data[63:32] = total;
          data[95:64] = cookie;
          data[127:96] = base[31:0];
          data[159:128] = {noise ? 16'($urandom) : 16'h0000, base[47:32]};
          for (int slot = HEADER_SLOTS; slot < SLOTS; slot++) begin
            if (slot - HEADER_SLOTS < n)
              data[32*slot +: 32] = code_at(slot - HEADER_SLOTS);
            else if (noise)
              data[32*slot +: 32] = $urandom;
          end
        end else if (kind == KIND_CONFIG_WRITE || kind == KIND_CONFIG_READ) begin
          header = {kind, 4'h0, tag, 6'h00, 2'b00, address};
          if (noise)
            header = header | {4'h0, 4'($urandom), 8'h00, 6'($urandom), 10'h000};
          data[31:0] = header;
          data[63:32] = value;
          if (noise)
            for (int slot = 2; slot < SLOTS; slot++)
              data[32*slot +: 32] = $urandom;
        end else begin
          data[31:0] = raw;
          for (int slot = 1; slot < SLOTS; slot++)
            data[32*slot +: 32] = $urandom;
        end
        return data;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        int k;
        k = FIRST_FLIT_CODES + SLOTS * (number - 1) + slot;
        if (k < n)
          data[32*slot +: 32] = code_at(k);
        else if (noise)
          data[32*slot +: 32] = $urandom;
      end
      return data;
    endfunction

  endclass

endpackage
