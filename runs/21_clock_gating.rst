Clock gating of the fabric side and the core receivers
======================================================

1. Cause
--------

``check-power`` of record ``18_signoff_88ff29c`` gave 14.3% idle against full
load, 0.7 points under the specification's 15%. By unit, the drain (1.67 mW),
the settings receiver (0.91 mW), the AHB registers (0.52 mW) and the clock
tree behind them took most of the 5.6 mW of idle power. None of them had a
clock gate, so about 4,400 flip-flops stayed clocked between frames.

2. Fix
------

Commit a0736c4 (merged in 8263005) adds a fabric root gate for the drain by
the ``clk_fabric`` pin, four gates on the AHB register banks, two on the
settings receiver and one on the beat registers of the input receiver
(specification, section 7.2). Each opens for its reset and for the work that
its enable names. The layout places the fabric gate by the pin and holds it
there (``flow/cts.tcl``). The flip-flops behind each new gate in the
synthesized netlist are 2,724 (drain), 360, 356, 14 and 16 (AHB), 356 and 336
(settings receiver) and 117 (input receiver).

3. Results
----------

``check-power`` now also gives each unit's power. "Before" is the routed
netlist of the record 18 layout and "after" a layout of the gated RTL at
commit a0736c4, both with the same script and the same ``idle`` and
``workload`` windows. Figures are mW at the typical corner, without the
macros; cells with no unit in their names count to the unit of the first named
cell that they feed, so the split between units is approximate.

===============  ===========  ===========  ==========  ===========  ===========  ==========
Unit             Idle before  Load before  Idle %      Idle after   Load after   Idle %
===============  ===========  ===========  ==========  ===========  ===========  ==========
u_tile_drain     1.669        1.806        92.4        0.005        1.384        0.4
u_ahb_regs       0.516        0.515        100.2       0.040        0.041        97.1
u_isp_rx         0.227        0.485        46.8        0.078        0.527        14.9
u_settings_rx    0.905        0.919        98.5        0.015        0.034        43.6
u_tile_ctrl      0.062        2.904        2.1         0.057        2.819        2.0
u_bank_xbar      0.007        1.386        0.5         0.010        1.362        0.7
u_line_buffer    0.002        2.840        0.1         0.002        2.951        0.1
u_lane           0.059        12.419       0.5         0.068        12.626       0.5
u_out_bank       0.151        6.373        2.4         0.158        6.556        2.4
clock tree       1.963        9.324        21.1        0.648        8.265        7.8
other            0.044        0.121        36.1        0.039        0.117        33.3
total            5.605        39.094       14.3        1.120        36.681       3.1
===============  ===========  ===========  ==========  ===========  ===========  ==========

Full-load power fell as well, because the settings and AHB banks are no
longer clocked during frames. The figures of the signed-off layout are in
the record of its sign-off run.

4. Checks and what failed
-------------------------

The bench, coverage (100% lines, 99.84% branches), ``check-reset``,
``check-latency``, ``check-scan`` and ``check-clocks`` passed on the gated RTL.
The unit table of ``check-power`` fails when a unit matches no cell, which a
copy of the script with a wrong unit pattern showed. An intermediate layout
left 25 router markers, one a short, at the line-buffer pins; a second
routing pass cleared them, and ``flow/detail_route.tcl`` now runs one when
markers remain (the final layouts needed none). The tree builder first moved
the fabric gate 27 um from its pin (3.0% idle), which holding the gate mended.
The checks on the new gates themselves are described in the verification
document (clock-gate bench).
