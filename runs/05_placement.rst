Placement at the slow corner
============================

1. Setup
--------

The placement stage buffers the ports, repairs slew, load and fan-out, repairs
setup at the slow corner with the constraints' derates and uncertainties, and
legalizes. Clocks are ideal, since no tree is built yet.

2. Finding and fix
------------------

The first placement of the connected design missed by up to 202 ps on four
outputs, ``m_axi_wvalid``, ``m_axi_awvalid``, ``ahb_hreadyout`` and
``m_axi_bready``, each on a path from ``fabric_rst_n``. The bound of 943 ps
less the output delay of 1,000 ps left a required time of -57 ps for a path
of 145 ps.

The handshake outputs are forced idle through gates by the asynchronously
asserted resets, so a path runs from each reset port to each of them. The
bound of one core period on the reset ports also spent the output's budget of
1,000 ps, which left nothing. These paths now have bounds of their own that
add the output budget to one core period (1,943 ps for the AXI and AHB
handshakes, 1,323 ps for ``s_axis_tready``), so the wire inside is held to
one core period, as for the other reset paths.

3. Results
----------

The table gives the figures before and after the fix, after port buffers
were added, and for the last RTL with the same flow. The RTL was still being
completed, so each run synthesized the version of the day; the first row
gives its size.

================================  ============  ============  ============  ============
Figure                            First         Reset bounds  Port buffers  Last RTL
================================  ============  ============  ============  ============
Cells after synthesis             68,132        71,833        73,087        71,833
WNS, all groups                   -202 ps       +45 ps        +24 ps        +44 ps
WNS, clk_core                     +39 ps        +45 ps        +24 ps        +44 ps
TNS                               -771 ps       0             0             0
Cell area with macros             19,617 um2    19,742 um2    19,830 um2    19,771 um2
Utilization over the core         57 %          57 %          57 %          57 %
SLVT share of cells               4.4 %         4.4 %         7.3 %         4.7 %
================================  ============  ============  ============  ============

The target at this stage is a worst clk_core slack of -47 ps or better. The
worst path of the last run is a lane's vertical interpolation stage, from
``weight_x_8`` to ``vertical_9``, a chain of full adders; in the run before,
it was the product stage from ``u_4`` to ``pu_low_5``. Shift mode, timed
from the database of the port-buffer run, has a worst slack of +32 ps, on
the reset paths that the test-mode select opens.

The SLVT share lies well under the limit of 28 %. Hold and clock skew are
not judged before the clock tree.
