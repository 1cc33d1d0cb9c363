// ----------------------------------------------------------------------------
// sram_observe_pkg.sv    Register file pins as the testbench sees them
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

package sram_observe_pkg;

  // Line-buffer macros 0 to 3, then bank b macro k at 4 + 5 b + k
  localparam int MACROS = 24;

  int unsigned read_edges  [MACROS];
  int unsigned clock_edges [MACROS];
  bit          enable_high [MACROS];

  // Written flags of every bank word, bits 48 to 51
  bit [3:0]    word_flags  [MACROS][128];

  // Reads of the first word of a slot, one for each bank, and those that found no written pixel
  int unsigned slot_reads;
  int unsigned empty_slot_reads;
  int          empty_macro;
  int          empty_address;
  realtime     empty_time;

  // The digits after the last occurrence of a name in an instance path, or -1
  function automatic int number_after(input string path, input string name);
    int at, value;
    at = -1;
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) at = i + name.len();
    end
    if (at < 0) return -1;
    while (at < path.len() && (path[at] < "0" || path[at] > "9")) at++;
    if (at >= path.len()) return -1;
    value = 0;
    while (at < path.len() && path[at] >= "0" && path[at] <= "9") begin
      value = 10 * value + (path[at] - "0");
      at++;
    end
    return value;
  endfunction

  // Index of a macro from its instance path, in the RTL or in a flat netlist
  function automatic int index_of(input string path);
    int bank, macro;
    macro = number_after(path, "u_ram");
    if (macro < 0) return -1;
    bank = number_after(path, "g_bank");
    if (bank >= 0) return 4 + 5 * bank + macro;
    return macro;
  endfunction

  // Flags of one bank word after a write through the mask
  function automatic void note_write(input int macro, input logic [6:0] address, input logic [63:0] data,
                                     input logic [63:0] mask);
    bit [3:0] keep, set;
    if (macro < 4 || macro >= MACROS) return;
    keep = ~4'(mask[51:48]);
    set  = 4'(data[51:48] & mask[51:48]);
    word_flags[macro][address] = (word_flags[macro][address] & keep) | set;
  endfunction

  // A write with an unknown enable or address, which the model spreads over the whole array
  function automatic void note_corrupt(input int macro);
    if (macro < 4 || macro >= MACROS) return;
    for (int address = 0; address < 128; address++) word_flags[macro][address] = 4'hF;
  endfunction

  // Every read of a slot includes its word at offset 0, which checks the slot's 8 words in each of the 4 banks
  function automatic void note_read(input int macro, input logic [6:0] address);
    int       bank_macro;
    bit [3:0] flags;
    if (macro < 4 || macro >= MACROS || address[2:0] != 3'd0) return;
    bank_macro = (macro - 4) % 5;
    flags      = 4'd0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int word = 0; word < 8; word++) flags |= word_flags[4 + 5 * bank + bank_macro][address + 7'(word)];
    end
    slot_reads++;
    if (flags != 4'd0) return;
    if (empty_slot_reads == 0) begin
      empty_macro   = macro;
      empty_address = int'(address);
      empty_time    = $realtime;
    end
    empty_slot_reads++;
  endfunction

endpackage
