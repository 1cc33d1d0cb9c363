Release 1.0: the release run of commit 13fbd03
==============================================

1. Run
------

The checkout of record ``26_signoff_a212a9e`` was brought to commit 13fbd03,
which adds the shift-mode budget of the AXI outputs (commit a575166),
``runs/signoff.csv`` of record 26 and documents, and no input of the build.
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_OUT=build/signoff/gdc-release``
then found every stage and view up to date, ran the whole sign-off command
with ``--release`` and every project check. It took 40 min 56 s on 8 cores,
with 11.6 GB for the largest process, and exited 0::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gdc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``report.json`` of the run has ``release: true``. Every project check passed:
``check-reset`` 0 unknown outputs, ``check-latency`` 16 cycles,
``check-shares`` SLVT 7.4% and utilization 58.1%, ``check-scan`` 16 of 16
chains, ``check-clocks`` at both corners (``clk_core`` skew 40.2 ps at SS),
``check-power`` 3.3% idle, ``check-pll-drop`` 0.334%.

2. Figures
----------

Every figure equals that of record 26 (setup +16.8 ps at SS, hold +5.6 ps at
FF, drop 1.35% on VDD, 87.6 mW, 81,012 placed cells), and ``record`` found
all 21 within their bounds of ``runs/signoff.csv``. At a release the mutant
check counts the design's own bench alone, which caught 27 of 30 (90%) and
18 of 20 (90%): the table clock hold stuck high, which only the extra
clock-gate bench catches, survives there.

3. What the run does not cover
------------------------------

``make bench-sustained`` and ``make bench-cut`` are not part of ``make
signoff``. The narrow-row runs of ``make bench-sustained`` fail and stand in
``signoff/pending`` under the project's own key ``bench-sustained`` (record
``23_frame_change``). Power and drop rest on the SRAM's typical-only view
and a PLL Liberty without power, so they are estimates. CI (``.ci/run`` with
an empty ``HOME``) passed on a clean checkout of commit 13fbd03 in 16 min
26 s.
