Sign-off of both levels, commit ffd4aaf
=======================================

``make signoff SIGNOFF_FLAGS=--record THREADS=8`` ran on a clean checkout of commit ffd4aaf, with an empty ``HOME``,
in 70 minutes. It built release 1.3 from RTL to GDS and its views, ran sign-off and the project checks on it, then
built ECO 1 (patched copy, its synthesis, the ECO script, GDS and views) and did the same there. Both verdicts
passed and ``runs/signoff.csv`` was recorded for both::

    SIGNOFF PASS gdc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  frozen       9 of 9 items passed, 295 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS gdc_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock is not applicable in a checkout without the lock folder. The figures of the two levels against record 34
(release 1.2) are listed below.

==================================  ===================  ===================  ===================
Figure                              Release 1.2          Release 1.3          ECO 1
==================================  ===================  ===================  ===================
Setup, ``func``, SS                 +34.5 ps             +48.0 ps             +48.0 ps
Hold, ``func``, FF                  +5.8 ps              +2.4 ps              +2.2 ps
Setup, ``shift``, SS                +210.3 ps            +192.6 ps            +192.6 ps
Hold, ``shift``, FF                 +5.8 ps              +7.8 ps              +7.8 ps
Synthesized cells                   75,068               75,068               75,129
Placed cells                        82,375               83,934               83,934
Cell area                           13,096.8 um2         13,291.9 um2         13,291.9 um2
Utilization, project check          58.6%                59.1%                59.1%
Hold buffers                        938                  782                  782
Drop, ``VDD`` and ``VSS``           1.67%, 1.22%         1.44%, 1.23%         1.44%, 1.23%
Drop, PLL pair                      0.334%               0.334%               0.334%
Power, workload                     87.6 mW              87.4 mW              87.4 mW
Idle, standard cells                3.3% of 36.6 mW      3.1% of 36.3 mW      3.1% of 36.3 mW
SLVT share                          7.3%                 6.3%                 6.3%
``clk_core`` skew, SS               43.2 ps              39.8 ps              39.8 ps
Wire length                         633,320 um           634,653 um           634,947 um
Mutants, all and control            86.7%, 95%           90%, 95%             90%, 95%
==================================  ===================  ===================  ===================

The spares add 1,650 cells and 195 um2 of cells. Slack at SS rose by 13.5 ps and hold at FF fell by 3.4 ps, which
the new placement gives (record ``35_spare_cells``). ECO 1 changed no cell and routed 56 nets again; its hold at FF
is 0.2 ps under release 1.3's.

Two project checks failed. The clock check failed on both layouts::

    check_clocks: FAIL 330 clock pins reached by none of clk_core clk_fabric clk_ref, first spare_g001_dffasr_1/CLK

The spare flip-flops' clock pins are on tie cells. The check now excuses a clock pin that the timer holds constant,
and on a copy of the database with one spare clock pin on an undriven net it still failed (``check_clocks: FAIL 1
clock pins reached by none of clk_core clk_fabric clk_ref, first spare_g005_sdfh_1/CLK``). On the same layouts it
then passed with 39.8 ps of ``clk_core`` skew at SS and 35.8 ps at FF. The scan check failed on ECO 1's netlist::

    chain 5: 1179 flops, 96 of 96 bits wrong, 0 unknown
    FIGURE scan_chains_passed 10 of 16

The revision's checks got its patched RTL as ``RTL_FILES``, which the base synthesis signature also holds, so the
scan check's prerequisite synthesized the base level again from the patched RTL and rebuilt stages 1 to 6 while the
check ran (``signature: synth changed`` in the log), rewriting the chain report under it. Commit 2be6960 gives the
checks their own ``CHECK_RTL``. Run again on the same netlist, the scan check passed 16 of 16 chains three times.
The other checks passed on both levels: no unknown output after reset, 16 cycles of latency, 6.3% SLVT, 3.1% idle
power and 0.334% drop on the PLL pair, and ECO 1's event runs (8 of 8 pass, 6 of 8 fail on the frozen RTL).
