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

endpackage
