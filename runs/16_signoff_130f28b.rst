Whole sign-off run of commit 130f28b
====================================

1. Run
------

Commit 130f28b was cloned into an empty folder, and ``make signoff`` ran
there on 8 cores (``THREADS=8``, ``SIGNOFF_JOBS=8``) from 16:55 to 17:45:
synthesis, the flow to GDS, the hand-off views, the whole sign-off run in
both modes and then the project checks. The flow took 21 minutes, the
sign-off run 36 and the project checks 9. Every check of sign-off passed
but ``record``::

    PASS  lock, size, structure, placement, design, bench, crossings, equiv,
          coverage, grid, lvs, electrical, parasitics, slack (42 items),
          corners, macros, rtl, power, constrained, exceptions, clocks, sdc,
          routing, drc, gatesim (24 items), ir, mutants, goals
    N/A   rebuilt, frozen, antenna, levels, faults
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for gdc: run once with --record, and commit it
    SIGNOFF FAIL gdc (not signed off): 28 passed; failed: record

``record`` compares a run's main figures with ``runs/signoff.csv``, which
did not exist. A second whole run with ``--record`` on the same checkout
wrote it (section 4).

2. Figures
----------

The main figures of the run are given below. Power and drop rest on the
SRAM's typical-only view and the 1.5 mW a macro of the specification, so
they are estimates.

==========================================  ==============================
Figure                                      Value
==========================================  ==============================
Setup slack, ``func``, SS / TT / FF         +39.8 / +198.8 / +252.8 ps
Hold slack, ``func``, SS / TT / FF          +25.1 / +15.3 / +8.6 ps
Setup slack, ``shift``, SS                  +200.8 ps
Hold slack, ``shift``, FF                   +8.6 ps
Clock skew, clock slew (TT)                 26.7 ps, 29.3 ps
Port skew                                   12.6 ps
Static drop, VDD (worst net)                1.26 %, 8.8 mV
Power, workload (macros 53.8 mW)            90.1 mW
Die area, core utilization                  36,334 um2, 59.3 %
Cells after synthesis, placed cells         73,242, 83,959
Router and deck violations                  0, 0
Mutants caught, all / control               90 %, 85 %
Coverage, lines / branches                  100 %, 99.85 %
Throughput of the workload run              4,240 Mpixel/s
==========================================  ==============================

The deck ran on 75 of the die's 374 windows, and 57,798 markers of 16 rules
that stock blocks also break were not judged; both are sign-off's own
sampling and filter. The mutant survivors are those of the verification
document, section 5.

3. Project checks
-----------------

The project checks then ran on the same build.

==================  ====================================  ===========  ======
Check               Figure                                Limit        Result
==================  ====================================  ===========  ======
``check-reset``     0 unknown control outputs             0            pass
``check-latency``   did not compile                       18 cycles    fail
``check-shares``    5.7 % SLVT, 58.7 % utilization        28 %         pass
``check-scan``      16 of 16 chains, final netlist        16           pass
``check-clocks``    clk_core skew 24.1 ps SS, 24.0 ps FF  5 % (47 ps)  pass
``check-power``     idle 14.3 % of full load              15 %         pass
``check-pll-drop``  0.198 % + 0.137 % = 0.335 %           2 %          pass
==================  ====================================  ===========  ======

``check-latency`` stopped at compile time (``too many arguments for push``):
the testbench's ISP source had dropped its late-row arguments, and the
latency bench still passed them. Commit cf137e3 calls it with its current
arguments, and the check then gave 16 cycles against 18 on the same RTL.

Idle standard-cell power was 5.61 mW against 39.09 mW at full load. The
fabric side stays clocked between frames (specification, section 7.2), so
the margin to the limit is 0.7 points. Mean clock insertion at the slow
corner was 250.7 ps for ``clk_core``, 225.6 ps for ``clk_fabric`` and
117.2 ps for ``clk_ref``.

4. Recording run
----------------

``signoff run signoff/gdc.toml --record`` then ran whole on the same
checkout and build (``--out build/signoff/gdc-record``, 8 cores, 33
minutes). Every check passed with the same figures, and ``record`` wrote 19
figures to ``runs/signoff.csv`` instead of comparing them::

    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS gdc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
