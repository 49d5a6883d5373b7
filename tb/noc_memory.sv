`timescale 1ns/1ps

package noc_memory;

  // memory lines of 64 bytes, keyed by address[39:6]
  logic [511:0] lines [longint];

  localparam logic [511:0] UNWRITTEN = {16{32'h7fa5_a5a5}};

  function automatic void clear();
    lines.delete();
  endfunction

  function automatic logic [511:0] read_line(logic [39:0] address);
    longint key;
    key = longint'(address[39:6]);
    if (lines.exists(key)) begin
      return lines[key];
    end
    return UNWRITTEN;
  endfunction

  function automatic void write_line(logic [39:0] address, logic [511:0] data);
    lines[longint'(address[39:6])] = data;
  endfunction

  // one 32-byte beat with byte strobes
  function automatic void write_half(logic [39:0] address, logic [255:0] data, logic [31:0] strobe);
    logic [511:0] line;
    int offset;
    line = read_line(address);
    offset = address[5] ? 32 : 0;
    for (int i = 0; i < 32; i++) begin
      if (strobe[i]) begin
        line[8 * (offset + i) +: 8] = data[8 * i +: 8];
      end
    end
    write_line(address, line);
  endfunction

  function automatic logic [31:0] read_word(logic [39:0] address);
    logic [511:0] line;
    line = read_line(address);
    return line[32 * address[5:2] +: 32];
  endfunction

  function automatic void write_word(logic [39:0] address, logic [31:0] word);
    logic [511:0] line;
    line = read_line(address);
    line[32 * address[5:2] +: 32] = word;
    write_line(address, line);
  endfunction

endpackage
